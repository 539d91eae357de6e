#!/usr/bin/env python3
import argparse
import os
import sys

from verdicts import read_lines


def main():
    parser = argparse.ArgumentParser(description="Gathers the CHECK lines of the checks that were run.")
    parser.add_argument("results", help="folder of the checks' result files")
    parser.add_argument("checks", nargs="+", help="result file names, one for each check target")
    arguments = parser.parse_args()

    passed = failed = 0
    print()
    for check in arguments.checks:
        path = os.path.join(arguments.results, check + ".txt")
        lines = read_lines(open(path).read()) if os.path.isfile(path) else []
        if not lines:
            print(f"CHECK {check} FAIL did not run (no result in {path})")
            failed += 1
        for match in lines:
            print(match.group(0))
            if match.group(2) == "PASS":
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
