#!/usr/bin/env python3
"""Run the short top-level testbench and sort its failures into known misses and real failures.

The testbench runs every scenario with the grant path and every unit's rules
on, side by side. A scenario that fails only with messages matching a
known-miss pattern of tests/known_misses.txt is a known miss. Any other
failure fails the check, and so does a known-miss pattern that no scenario
shows any more. Other arguments go to the testbench's run script, for
example --no-grants, --features none, -j 4 or scenario names.
"""
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = Path(os.environ.get("TB_OUT", ROOT / "build" / "tb_top"))
SUMMARY = re.compile(r"^(PASS|FAIL) (\S+?):?(\s|$)")
IGNORED = re.compile(r": FAILED$|in all of .* (exceeds|leaves less than)")


def known_patterns():
    patterns = []
    for line in (ROOT / "tests" / "known_misses.txt").read_text().splitlines():
        fields = [field.strip() for field in line.split("|")]
        if len(fields) >= 3 and fields[0] == "tb":
            patterns.append((re.compile(fields[1]), fields[2]))
    return patterns


def main():
    # --reuse FILE classifies a saved testbench output instead of running it
    if len(sys.argv) == 3 and sys.argv[1] == "--reuse":
        output = Path(sys.argv[2]).read_text()
    else:
        output = subprocess.run([str(ROOT / "tb" / "top" / "run.sh"), "--short"] + sys.argv[1:], cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
    print(output)
    patterns = known_patterns()
    used = set()
    passed = failed = missed = 0
    scenarios = [(m.group(1), m.group(2)) for m in map(SUMMARY.match, output.splitlines()) if m]
    if not scenarios:
        print("tb_check: no scenario results in the testbench output")
        return 1
    for status, name in scenarios:
        if status == "PASS":
            passed += 1
            continue
        log = OUT / f"{name}.log"
        if not log.exists():
            print(f"FAIL {name}: no log")
            failed += 1
            continue
        messages = [line for line in log.read_text(errors="replace").splitlines()
                    if "FAIL" in line and not IGNORED.search(line)]
        unknown = []
        for message in messages:
            hits = [index for index, (pattern, _) in enumerate(patterns) if pattern.search(message)]
            if hits:
                used.update(hits)
            else:
                unknown.append(message)
        if messages and not unknown:
            missed += 1
            print(f"KNOWN MISS {name}")
        else:
            failed += 1
            print(f"FAIL {name}: " + (unknown[0] if unknown else "failed without a FAIL message"))
    for index, (pattern, reason) in enumerate(patterns):
        if index not in used:
            failed += 1
            print(f"FAIL known miss no longer seen, remove it from tests/known_misses.txt: {pattern.pattern}")
    print(f"known misses: {missed}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
