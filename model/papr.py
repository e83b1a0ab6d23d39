#!/usr/bin/env python3
"""Peak-to-average power ratio of a case before and after the block.

The input is read from stim.hex and the output from expect.hex, per antenna
and for both together. The figures are the level exceeded by a fraction of
the samples (complementary CDF, 1e-4 by default) and the largest sample,
both against the mean power of the same samples.
"""

import argparse
import math
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfr_model  # noqa: E402
from cfr_model import read_hex  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def signed(value):
    return value - 0x10000 if value & 0x8000 else value


def streams(folder):
    """Input and output samples of each antenna, in order."""
    inputs = [[], []]
    for word in read_hex(os.path.join(folder, "stim.hex")):
        if (word >> 33) & 1:
            antenna = (word >> 32) & 1
            inputs[antenna].append(complex(signed((word >> 16) & 0xFFFF), signed(word & 0xFFFF)))
    outputs = [[], []]
    for word in read_hex(os.path.join(folder, "expect.hex")):
        antenna = (word >> 32) & 1
        outputs[antenna].append(complex(signed((word >> 16) & 0xFFFF), signed(word & 0xFFFF)))
    return inputs, outputs


def rerun(folder, threshold):
    """Input and output samples of a case run again with another THRESHOLD."""
    setup, stim = cfr_model.read_case(folder)
    setup = [(addr, threshold if addr == cfr_model.ADDR_THRESHOLD else data)
             for addr, data in setup]
    result = cfr_model.simulate(setup, stim)
    if result["trace"]["ambiguous"]:
        print("note: %d timing decisions of this run are ambiguous and were taken "
              "at the late end of their range" % len(result["trace"]["ambiguous"]))
    inputs = [[], []]
    outputs = [[], []]
    for key in sorted(result["trace"]["inputs"]):
        _, antenna, _ = key
        _, value_i, value_q = result["trace"]["inputs"][key]
        _, out_i, out_q = result["trace"]["outputs"][key]
        inputs[antenna].append(complex(value_i, value_q))
        outputs[antenna].append(complex(out_i, out_q))
    return inputs, outputs


def papr(samples, probability):
    """(CCDF level, peak) in dB over the mean power."""
    power = numpy.abs(numpy.array(samples)) ** 2
    mean = power.mean()
    level = numpy.quantile(power, 1 - probability)
    return 10 * math.log10(level / mean), 10 * math.log10(power.max() / mean)


def main():
    parser = argparse.ArgumentParser(
        description="Print the peak-to-average power ratio of a case before and after "
                    "crest-factor reduction, from its stim.hex and expect.hex.")
    parser.add_argument("case", nargs="?", default=os.path.join(ROOT, "tests", "cases", "workload"),
                        help="case folder (default tests/cases/workload)")
    parser.add_argument("--probability", type=float, default=1e-4,
                        help="CCDF probability (default 1e-4)")
    parser.add_argument("--threshold", type=int,
                        help="run the model again on the case's stimulus with this "
                             "THRESHOLD instead of reading expect.hex")
    parser.add_argument("--skip", type=int, default=128,
                        help="samples left out at each end of every antenna (default 128), "
                             "where pulses start late or windows time out")
    args = parser.parse_args()

    if args.threshold is None:
        inputs, outputs = streams(args.case)
    else:
        inputs, outputs = rerun(args.case, args.threshold)
    for antenna in range(2):
        if len(inputs[antenna]) != len(outputs[antenna]):
            print("antenna %d: %d samples in, %d out" % (
                antenna, len(inputs[antenna]), len(outputs[antenna])))
            return 1

    span = slice(args.skip, -args.skip if args.skip else None)
    print("PAPR of %s%s, CCDF at %g and peak, dB" % (
        args.case, "" if args.threshold is None else " at THRESHOLD %d" % args.threshold,
        args.probability))
    print("%-10s %8s %14s %14s" % ("antenna", "samples", "before", "after"))
    rows = [("0", inputs[0][span], outputs[0][span]),
            ("1", inputs[1][span], outputs[1][span]),
            ("both", inputs[0][span] + inputs[1][span], outputs[0][span] + outputs[1][span])]
    for label, before, after in rows:
        level_in, peak_in = papr(before, args.probability)
        level_out, peak_out = papr(after, args.probability)
        print("%-10s %8d %6.2f / %5.2f %6.2f / %5.2f" % (
            label, len(before), level_in, peak_in, level_out, peak_out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
