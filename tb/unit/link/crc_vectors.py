#!/usr/bin/env python3
import random
import sys
import zlib

rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)

# With --grants: grant fields and the CRC of a grant-only frame, which covers the START word alone
if "--grants" in sys.argv:
    grants = [0x80000000, 0xFFFFFFFF, 0x80000001, 0xC3FF0000] + [rng.getrandbits(31) | 1 << 31 for _ in range(12)]
    with open(sys.argv[1], "w") as out:
        out.write(f"{len(grants)}\n")
        for grant in grants:
            out.write(f"{grant:08x} {zlib.crc32(grant.to_bytes(4, 'big')):08x}\n")
    sys.exit(0)

with open(sys.argv[1], "w") as out:
    lengths = [1, 2, 3, 4, 5, 16, 17, 64, 255, 1025] + [rng.randint(1, 300) for _ in range(40)]
    out.write(f"{len(lengths)}\n")
    for length in lengths:
        words = [rng.getrandbits(32) for _ in range(length)]
        if length == 2:
            words = [0, 0]
        if length == 3:
            words = [0xFFFFFFFF] * 3
        message = b"".join(w.to_bytes(4, "big") for w in words)
        out.write(f"{length:x} " + " ".join(f"{w:08x}" for w in words) + f" {zlib.crc32(message):08x}\n")
