import argparse
import sys
from pathlib import Path

import numpy as np

from model import fixed


def read_pairs(path):
    values = np.loadtxt(path, dtype=np.int64)
    if values.shape != (9 * fixed.POINTS, 2):
        sys.exit(f"{path}: {values.shape[0]} lines, expected {9 * fixed.POINTS} pairs")
    return values[:, 0].reshape(9, fixed.POINTS), values[:, 1].reshape(9, fixed.POINTS)


def noise_sums(acc_re, acc_im):
    h_re, h_im = fixed.fft_r22(acc_re, acc_im, fixed.SCALE_IFFT, inverse=True)
    outside = np.abs(h_re[:, fixed.WINDOW_LEN:]) + np.abs(h_im[:, fixed.WINDOW_LEN:])
    per_response = outside.sum(axis=1)
    sums = [int(per_response[3 * p:3 * p + 3].sum()) for p in range(3)]
    if max(sums) >= 1 << 32:
        sys.exit("a noise sum exceeds 32 bits")
    return sums


def main():
    parser = argparse.ArgumentParser(description="noise sums E_p of the denoiser's vectors")
    parser.add_argument("vectors", help="folder with denoiser_acc.txt")
    parser.add_argument("out", help="file for E_0, E_1 and E_2, one a line")
    args = parser.parse_args()
    sums = noise_sums(*read_pairs(Path(args.vectors) / "denoiser_acc.txt"))
    Path(args.out).write_text("".join(f"{value}\n" for value in sums))
    print(f"{args.vectors}: E = {sums[0]} {sums[1]} {sums[2]}")


if __name__ == "__main__":
    main()
