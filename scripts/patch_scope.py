#!/usr/bin/env python3
"""Fails when a patch touches a file outside the allowed folders."""
import re
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: patch_scope.py PATCH FOLDER...")
        return 1
    patch, folders = sys.argv[1], sys.argv[2:]
    try:
        lines = open(patch).read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {patch}: {error}")
        return 1

    touched = []
    for number, line in enumerate(lines, 1):
        if not line.startswith(("--- ", "+++ ")):
            continue
        match = re.match(r"^(---|\+\+\+) (a/|b/)?(\S+)", line)
        if not match:
            print(f"FAIL line {number}: unparsed file line: {line}")
            return 1
        if match.group(3) != "/dev/null":
            touched.append(match.group(3))

    if not touched:
        print(f"FAIL {patch} touches no file")
        return 1
    status = 0
    for path in sorted(set(touched)):
        if any(path.startswith(folder) for folder in folders):
            print(f"ok   {path}")
        else:
            print(f"FAIL {path} lies outside {' '.join(folders)}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
