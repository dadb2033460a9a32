#!/usr/bin/env python3
"""Judge the log of an own check that failed against its listed miss.

usage: listed_miss.py MISS_FILE LOG_FILE

MISS_FILE holds '#' comment lines (the reason, with the figures) and one extended regular expression per
line for each line that the failing check may print among its trouble lines: those with FAIL, Error, ERROR
or a non-zero exit. Make's own line for the failed target is not a trouble line.

Exit 0 when the log has at least one trouble line, every trouble line matches a listed expression and every
listed expression matches a trouble line: the check failed as listed and in no other way. Exit 1 otherwise,
with the lines that broke the rule, and exit 2 when a file can't be read or an expression is not valid.
"""
import re
import sys

TROUBLE = re.compile(r"FAIL|Error|ERROR|exit [0-9]*[1-9]")
MAKE_LINE = re.compile(r"^make(\[[0-9]+\])?: \*\*\* .*Error [0-9]+$")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    miss_file, log_file = sys.argv[1:]
    try:
        with open(miss_file) as f:
            listed = [line.rstrip("\n") for line in f if line.strip() and not line.startswith("#")]
        with open(log_file, errors="replace") as f:
            lines = [line.rstrip("\n") for line in f]
        patterns = [re.compile(text) for text in listed]
    except (OSError, re.error) as error:
        print(f"listed_miss: {error}")
        return 2
    if not patterns:
        print(f"listed_miss: {miss_file} lists no line")
        return 2
    trouble = [line for line in lines if TROUBLE.search(line) and not MAKE_LINE.match(line)]
    status = 0
    if not trouble:
        print(f"listed_miss: {log_file} has no FAIL, Error or non-zero exit line")
        status = 1
    for line in trouble:
        if not any(pattern.search(line) for pattern in patterns):
            print(f"listed_miss: not listed: {line}")
            status = 1
    for text, pattern in zip(listed, patterns):
        if not any(pattern.search(line) for line in trouble):
            print(f"listed_miss: listed but not seen: {text}")
            status = 1
    if status == 0:
        print(f"listed_miss: {len(trouble)} trouble lines, all listed in {miss_file}")
    return status


if __name__ == "__main__":
    sys.exit(main())
