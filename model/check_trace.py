#!/usr/bin/env python3
"""Result trace checker"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fcm_model import FcmModel

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULT_LINE = re.compile(r"\bRESULT\s+(\S+)\s+(\S+)\s+(\S+)")
KIND_CONFIG = 1


def read_configs(path):
    configs = []
    with open(path) as vectors:
        for text in vectors:
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            word = int(text, 16)
            if word >> 120 == KIND_CONFIG:
                configs.append((word >> 64 & 0x7FF, word & ((1 << 64) - 1)))
    return configs


def parse_time(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text)


def check(trace, configs, limit=20):
    """Return (results checked, mismatches) for the RESULT lines of trace."""
    model = FcmModel()
    for meter, word in configs:
        model.write_config(meter, word)

    checked = 0
    mismatches = 0
    for number, text in enumerate(trace, 1):
        match = RESULT_LINE.search(text)
        if not match:
            continue
        time = parse_time(match.group(1))
        request = int(match.group(2), 16)
        result = int(match.group(3), 16)

        try:
            expected = model.request(time, request)
        except ValueError as error:
            print("check_trace: line %d: %s" % (number, error))
            mismatches += 1
            continue

        checked += 1
        if result != expected:
            mismatches += 1
            if mismatches <= limit:
                print("check_trace: line %d: time %d request %016x result %06x, model %06x"
                      % (number, time, request, result, expected))
    return checked, mismatches


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Check RESULT lines of a bench trace against the model.")
    parser.add_argument("trace", help="trace file, or - for standard input")
    parser.add_argument("--vectors", default=os.path.join(ROOT, "tests", "cases", "meter_vectors.hex"),
                        help="vector file whose configuration lines were written before traffic")
    parser.add_argument("--no-vectors", action="store_true",
                        help="start from the reset configuration of every meter")
    options = parser.parse_args(arguments)

    configs = [] if options.no_vectors else read_configs(options.vectors)
    print("check_trace: %d meter configurations" % len(configs))

    if options.trace == "-":
        checked, mismatches = check(sys.stdin, configs)
    else:
        with open(options.trace) as trace:
            checked, mismatches = check(trace, configs)

    print("check_trace: %d results checked, %d mismatches" % (checked, mismatches))
    if checked == 0:
        print("check_trace: FAIL, no RESULT lines")
        return 1
    if mismatches:
        print("check_trace: FAIL")
        return 1
    print("check_trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
