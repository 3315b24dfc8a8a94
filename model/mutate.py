#!/usr/bin/env python3
"""Run the self-test against deliberately broken copies of the model."""

import subprocess
import sys
import tempfile
from pathlib import Path

MODEL = Path(__file__).resolve().parent

MUTANTS = (
    ("ties round up",
     "if rest > half or (rest == half and kept & 1):", "if rest >= half:"),
    ("ties round down",
     "if rest > half or (rest == half and kept & 1):", "if rest > half:"),
    ("no sticky bits",
     "rest = magnitude - (kept << drop)", "rest = (magnitude >> (drop - 1) & 1) << (drop - 1)"),
    ("negative zero kept",
     "    if kept == 0:\n        return 0\n", "    if kept == 0:\n        return SIGN if mantissa < 0 else 0\n"),
    ("overflow saturates",
     "min(code, POSITIVE_INFINITY)", "min(code, POSITIVE_INFINITY - 1)"),
    ("E4M3 subnormals get the hidden bit",
     "sig = mantissa if exponent == 0 else 8 + mantissa", "sig = 8 + mantissa"),
    ("BF16 subnormal weights get the hidden bit",
     "        mantissa = fraction\n        exponent = 1\n", "        mantissa = 0x80 | fraction\n"),
    ("key NaN ignored",
     "    if any(is_e4m3_nan(byte) for byte in key):", "    if False:"),
    ("infinity times zero is infinity",
     "            if relu == 0:\n", "            if relu < 0:\n"),
    ("opposite infinities keep one",
     "if len(infinity_signs) == 2:", "if len(infinity_signs) == 3:"),
    ("ReLU missing",
     "relus = [max(dot(head, key), 0) for head in heads]", "relus = [abs(dot(head, key)) for head in heads]"),
    ("negative scores mapped like positive",
     "return code ^ SIGN if code & SIGN == 0 else ~code & 0xFFFF", "return code ^ SIGN"),
    ("ties go to the higher token",
     "(~token & 0x3FF)", "(token & 0x3FF)"),
    ("token index fields swapped",
     "row << 3 | partition", "partition << 7 | row"),
    ("east entries on 32-bit steps",
     "entry << (31 * (i % 8))", "entry << (32 * (i % 8))"),
    ("swap flag in bit 38",
     "(query.swap & 1) << 37", "(query.swap & 1) << 38"),
)


def run(source, directory):
    (directory / "selenge_model.py").write_text(source)
    bootstrap = ("import runpy, sys; "
                 f"sys.path[:0] = [{str(directory)!r}, {str(MODEL)!r}]; "
                 f"runpy.run_path({str(MODEL / 'test_model.py')!r}, run_name='__main__')")
    # a mutant can make the case builder loop, so each run is bounded
    try:
        result = subprocess.run([sys.executable, "-c", bootstrap], capture_output=True, text=True,
                                timeout=120)
    except subprocess.TimeoutExpired:
        return "time-out", []
    failed = [line.split()[1].rstrip(":") for line in result.stdout.splitlines()
              if line.startswith("FAIL")]
    return result.returncode, failed


def main():
    original = (MODEL / "selenge_model.py").read_text()
    survivors = 0
    with tempfile.TemporaryDirectory() as folder:
        directory = Path(folder)
        status, failed = run(original, directory)
        if status != 0 or failed:
            print(f"unchanged model fails: {failed}")
            return 1
        for name, old, new in MUTANTS:
            if original.count(old) != 1:
                print(f"{name}: text to change not found exactly once")
                return 1
            status, failed = run(original.replace(old, new), directory)
            if status == 0:
                survivors += 1
                print(f"SURVIVED {name}")
            else:
                print(f"killed   {name}: {', '.join(failed) or f'exit {status}'}")
    print(f"{len(MUTANTS) - survivors} of {len(MUTANTS)} mutants killed")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
