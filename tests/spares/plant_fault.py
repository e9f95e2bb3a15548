#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.path) as text:
        content = text.read()
    spare = re.search(r"^\s*- (spare_c\d+_nor2_1_\d+) sg13g2_nor2_1 \+ (?:SOURCE \w+ \+ )?FIXED", content, re.M)
    tie = re.search(r"- (spare_c\d+_tielo_\d+) sg13g2_tielo ", content)
    if not spare or not tie:
        print("no fixed spare nor2 or spare tie-low in %s" % arguments.path)
        return 2

    # A spare that is placed but not fixed
    start = spare.start()
    end = content.index(";", start)
    unfixed = content[:start] + content[start:end].replace("+ FIXED", "+ PLACED") + content[end:]

    # A spare whose inputs hang on a buffer instead of a tie cell
    untied = content.replace(tie.group(0), "- %s sg13g2_buf_1 " % tie.group(1), 1)

    os.makedirs(arguments.out, exist_ok=True)
    for name, text in (("unfixed.def", unfixed), ("untied.def", untied)):
        with open(os.path.join(arguments.out, name), "w") as output:
            output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
