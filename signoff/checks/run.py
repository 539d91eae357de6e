#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from verdicts import Verdicts, read_lines

ERROR = re.compile(r"\b(error|ERROR|Error)\b")
CANNOT_RUN = "cannot run:"


def first_error(text):
    for line in text.splitlines():
        if ERROR.search(line):
            return line.strip()[:160]
    return ""


def run(arguments):
    """The command's exit status and log, or None for a time-out."""
    os.makedirs(os.path.dirname(os.path.abspath(arguments.log)), exist_ok=True)
    with open(arguments.log, "w") as log:
        try:
            status = subprocess.run(arguments.command, shell=True, cwd=arguments.folder, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, open(arguments.log, errors="replace").read()


def judge_exit(arguments, status, text, exit_words):
    lines = text.splitlines()
    failures = [line.strip() for line in lines if re.search(arguments.failure, line)]
    figures = [line.strip() for line in lines if arguments.figure and re.search(arguments.figure, line)]
    if arguments.figure and not figures:
        return False, f"{CANNOT_RUN} no line of the log matches '{arguments.figure}', the run {exit_words}: {first_error(text)}"
    figure = figures[-1] if figures else f"the run {exit_words}"
    if status == 0 and not failures:
        return True, figure
    reason = failures[0][:160] if failures else first_error(text) or f"the run {exit_words}"
    return False, f"{figure}; {reason} ({len(failures)} failure lines, {exit_words})"


def main():
    parser = argparse.ArgumentParser(description="Runs one tool command of a check and turns its log into CHECK lines.")
    parser.add_argument("--results", required=True, help="file that receives the CHECK lines")
    parser.add_argument("--log", required=True)
    parser.add_argument("--folder", default=".", help="where the command runs")
    parser.add_argument("--inputs", nargs="*", default=[], help="files that must exist before the command runs")
    parser.add_argument("--expect", nargs="*", default=[], help="check names that the log must judge")
    parser.add_argument("--name", default="run", help="name of the verdict when the run gives none")
    parser.add_argument("--judge-exit", metavar="NAME",
                        help="the log holds no CHECK line: NAME passes on exit 0 without a failure line")
    parser.add_argument("--failure", default=r"BENCH FAIL|\$error|Assertion|ASSERT", help="failure lines for --judge-exit")
    parser.add_argument("--figure", help="the last log line that matches this is the figure of --judge-exit")
    parser.add_argument("--own-verdicts", action="store_true",
                        help="the command judges its own failures, so its exit status does not turn a PASS line")
    parser.add_argument("--bad", metavar="CASE", help="a bad input, which each check must fail by its own verdict")
    parser.add_argument("--caught-by", metavar="PATTERN", help="with --bad: the log must show the failure in a line like this")
    parser.add_argument("--timeout", type=float, default=7200)
    parser.add_argument("--command", required=True)
    arguments = parser.parse_args()

    names = [arguments.judge_exit] if arguments.judge_exit else arguments.expect
    found = {}
    text = ""
    missing = [path for path in arguments.inputs if not os.path.isfile(path)]
    if missing:
        shown = ", ".join(missing[:3]) + (f" and {len(missing) - 3} more" if len(missing) > 3 else "")
        for name in names or [arguments.name]:
            found[name] = (False, f"{CANNOT_RUN} missing {shown}")
    else:
        status, text = run(arguments)
        exit_words = "timed out" if status is None else f"exited {status}"
        if arguments.judge_exit:
            found[arguments.judge_exit] = judge_exit(arguments, status, text, exit_words)
        else:
            for match in read_lines(text):
                name, verdict, figure = match.groups()
                if not names or name in names:
                    found[name] = (verdict == "PASS", figure)
            for name in names or list(found) or [arguments.name]:
                if name not in found:
                    found[name] = (False, f"{CANNOT_RUN} no verdict, the run {exit_words}: "
                                          f"{first_error(text) or 'see ' + arguments.log}")
                elif status != 0 and found[name][0] and not arguments.own_verdicts:
                    found[name] = (False, f"{found[name][1]}, but the run {exit_words}: {first_error(text)}")

    verdicts = Verdicts()
    for name, (passed, figure) in found.items():
        if not arguments.bad:
            verdicts.add(name, passed, figure)
        elif figure.startswith(CANNOT_RUN):
            verdicts.add(f"bad_{name}", False, f"{arguments.bad}: {figure}")
        elif passed or ", but the run" in figure:
            verdicts.add(f"bad_{name}", False, f"passed {arguments.bad}: {figure}")
        elif arguments.caught_by and not re.search(arguments.caught_by, text):
            verdicts.add(f"bad_{name}", False, f"failed on {arguments.bad}, but no line shows '{arguments.caught_by}': {figure}")
        else:
            verdicts.add(f"bad_{name}", True, f"caught {arguments.bad}: {figure}")
    return verdicts.write(arguments.results)


if __name__ == "__main__":
    sys.exit(main())
