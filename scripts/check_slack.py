#!/usr/bin/env python3
# Routed slack gate

import re
import sys


def main():
    arguments = sys.argv[1:]
    level = "ginan_gc"
    if len(arguments) == 4 and arguments[0] == "--level":
        level = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2:
        print("usage: check_slack.py [--level NAME] SLACK_FILE PENDING_FILE")
        return 1
    slack_file, pending_file = arguments

    # Read the routed worst slack
    try:
        lines = open(slack_file).read().splitlines()
    except OSError as error:
        print(f"FAIL slack: {error}")
        return 1
    slack = {}
    for line in lines:
        match = re.fullmatch(r"(setup|hold) (-?[0-9.]+)", line.strip())
        if not match:
            print(f"FAIL slack: cannot read the line '{line}' of {slack_file}")
            return 1
        slack[match.group(1)] = float(match.group(2))
    if set(slack) != {"setup", "hold"}:
        print(f"FAIL slack: {slack_file} lacks setup or hold")
        return 1

    # Read the open items
    try:
        pending = open(pending_file).read()
    except OSError as error:
        print(f"FAIL slack: {error}")
        return 1
    listed = re.search(rf"^route-slack-{re.escape(level)}\s+\S", pending, re.MULTILINE) is not None

    # Judge each check
    failed = False
    for check in ("setup", "hold"):
        value = slack[check]
        if value >= 0:
            print(f"pass {check}: worst slack {value:.1f} ps")
        elif listed:
            print(f"open {check}: worst slack {value:.1f} ps, listed in {pending_file}")
        else:
            print(f"FAIL {check}: worst slack {value:.1f} ps, not listed in {pending_file}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
