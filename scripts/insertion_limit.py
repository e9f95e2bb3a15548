#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--insertion", required=True)
    parser.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()

    try:
        text = open(arguments.insertion).read()
    except OSError as error:
        print("FAIL insertion delay: %s" % error)
        return 2
    means = re.findall(r"^clk slow mean (\d+\.\d+) ", text, re.M)
    if len(means) != 1:
        print("FAIL insertion delay: %d lines 'clk slow mean' in %s" % (len(means), arguments.insertion))
        return 2
    latency = float(means[0])
    passed = latency <= arguments.limit
    print("%s insertion delay L of ldpc_core %.3f ns at slow (at most %.2f ns)"
          % ("PASS" if passed else "FAIL", latency, arguments.limit))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
