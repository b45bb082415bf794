#!/usr/bin/env python3
"""Copy an expected case file with a word changed that only the high digest line catches."""

import argparse
import sys
import zlib

DIGEST_TAG = 0xD
DIGEST_HIGH_TAG = 0x9


def crc_of(words):
    crc = 0
    for word in words:
        crc = zlib.crc32(word.to_bytes(4, "big"), crc)
    return crc


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="expected case file (.exp.hex)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.case) as handle:
        lines = handle.read().splitlines()
    numbers = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("//")]
    words = [int(lines[index], 16) for index in numbers]
    ends = [position for position, word in enumerate(words) if word >> 28 == 0xF]
    if not ends or len(words) != ends[0] + 4:
        sys.exit(f"{arguments.case} does not close with a count, a digest and a high digest line")
    end = ends[0]
    digest, high = words[end + 2], words[end + 3]
    if digest >> 28 != DIGEST_TAG or high >> 28 != DIGEST_HIGH_TAG:
        sys.exit(f"{arguments.case} has no digest or high digest line after its count line")
    if crc_of(words[:end + 1]) != (high & 0xF) << 28 | digest & 0x0FFFFFFF:
        sys.exit(f"{arguments.case} does not match its own digest lines")

    # Change the last digit of a middle word until the top four bits of the CRC differ
    middle = end // 2
    changed = None
    for value in range(1, 16):
        trial = words[:end + 1]
        trial[middle] ^= value
        crc = crc_of(trial)
        if crc >> 28 != high & 0xF:
            changed = trial[middle]
            break
    if changed is None:
        sys.exit(f"no change of word {middle + 1} moves the top four bits of the CRC-32")

    # Write the low 28 bits of the new CRC into the digest line and keep the high digest line
    lines[numbers[middle]] = "%08x" % changed
    lines[numbers[end + 2]] = "%08x" % (DIGEST_TAG << 28 | crc & 0x0FFFFFFF)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.out}: word {middle + 1} {words[middle]:08x} -> {changed:08x}, "
          f"CRC-32 {crc:08x}, high digest line still {high:08x}")


if __name__ == "__main__":
    main()
