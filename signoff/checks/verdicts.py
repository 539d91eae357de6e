import os
import re

LINE = re.compile(r"^CHECK (\S+) (PASS|FAIL)\b ?(.*)$")


class Verdicts:
    def __init__(self):
        self.lines = []

    def add(self, name, passed, figure):
        line = f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure}".rstrip()
        print(line, flush=True)
        self.lines.append(line)
        return passed

    def failed(self):
        return sum(1 for line in self.lines if LINE.match(line).group(2) == "FAIL")

    def write(self, path=None):
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            with open(path, "w") as stream:
                stream.write("".join(line + "\n" for line in self.lines))
        return 1 if self.failed() or not self.lines else 0


def read_lines(text):
    return [match for match in (LINE.match(line.strip()) for line in text.splitlines()) if match]
