#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys


def fingerprint(path):
    with open(path) as text:
        content = text.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", content, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section in %s" % path)
    cells = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if words[0] != "-" or len(words) < 3 or not placed:
            raise ValueError("unplaced or unread component in %s: %s" % (path, " ".join(words[:3])))
        cells.append(" ".join([words[1], words[2]] + list(placed.groups())))
    if len(cells) != int(section.group(1)):
        raise ValueError("%s declares %s components and holds %d" % (path, section.group(1), len(cells)))
    digest = hashlib.sha256("\n".join(sorted(cells)).encode()).hexdigest()
    return digest, len(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--expect", action="append", default=[], metavar="LEVEL=SHA256")
    arguments = parser.parse_args()

    expected = dict(item.split("=", 1) for item in arguments.expect)
    failed = False
    for item in arguments.defs:
        level, path = item.split("=", 1)
        try:
            digest, count = fingerprint(path)
        except (OSError, ValueError) as error:
            print("FAIL %s base cells: %s" % (level, error))
            failed = True
            continue
        if level not in expected:
            print("---- %s base cells: %d, fingerprint %s (none expected)" % (level, count, digest))
            failed = failed or bool(arguments.expect)
            continue
        passed = digest == expected[level]
        print("%s %s base cells: %d, fingerprint %s%s" % ("PASS" if passed else "FAIL", level, count, digest,
                                                        "" if passed else ", expected " + expected[level]))
        failed = failed or not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
