"""Closing lines of the own checks."""

import sys


def verdict(name, failures, figure):
    print(f"{name} {'PASS' if not failures else 'FAIL'} ({figure})")
    return 1 if failures else 0


def fail(name, text):
    print(f"FAIL {text}")
    print(f"{name} FAIL ({text.splitlines()[0]})")
    sys.exit(1)
