import argparse
import sys

import numpy as np

from model import fixed


def main():
    parser = argparse.ArgumentParser(description="compares the words of coef_average_tb with fixed.average")
    parser.add_argument("words", help="lines of shift, A and N of I, A and N of Q, W of I and Q")
    parser.add_argument("--break", dest="wrong", action="store_true",
                        help="expect one wrong word, to show that the check can fail")
    args = parser.parse_args()

    rows = np.loadtxt(args.words, dtype=np.int64, ndmin=2)
    if rows.shape[0] < 1000 or rows.shape[1] != 7:
        print(f"average check: {rows.shape} words in {args.words}, too few or badly formed")
        return 1

    errors = 0
    for shift in range(8):
        part = rows[rows[:, 0] == shift]
        if part.size == 0:
            print(f"average check: no words at shift {shift}")
            errors += 1
            continue
        want_i = fixed.average(part[:, 1], part[:, 2], shift)
        want_q = fixed.average(part[:, 3], part[:, 4], shift)
        if args.wrong and shift == 2:
            want_i = want_i.copy()
            want_i[0] += 1
        bad = np.nonzero((want_i != part[:, 5]) | (want_q != part[:, 6]))[0]
        if bad.size:
            row = part[bad[0]]
            print(f"average check: shift {shift}, {bad.size} words differ from the model, first "
                  f"A {row[1]} {row[3]} N {row[2]} {row[4]} W {row[5]} {row[6]}, "
                  f"model {want_i[bad[0]]} {want_q[bad[0]]}")
            errors += bad.size
    print(f"average check: {rows.shape[0]} words against fixed.average, {errors} differ")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
