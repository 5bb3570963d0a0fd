# Planted-fault test parts

import os
import re
import subprocess
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def scratch_folder():
    return tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp"))


def edit(path, pattern, replacement, folder):
    """A copy of a file in folder with the first match of a pattern replaced"""
    with open(path) as handle:
        text = handle.read()
    changed, found = re.subn(pattern, replacement, text, count=1, flags=re.M)
    assert found, f"{pattern} not found in {path}"
    copy = os.path.join(folder, f"{len(os.listdir(folder))}_{os.path.basename(path)}")
    with open(copy, "w") as handle:
        handle.write(changed)
    return copy


def run_sta(script, files, timeout):
    """Exit code and output of a timing script with files in its environment"""
    env = dict(os.environ, **files)
    result = subprocess.run(["sta", "-threads", os.environ.get("CHECK_THREADS", "2"), "-no_init", "-exit", script],
                            env=env, capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


class Tally:
    """Faults caught and missed. A fault is caught when the check exits with the
    expected code and prints a line matching the expected pattern."""

    def __init__(self, shown=lambda output: output):
        self.shown = shown
        self.passed = 0
        self.failed = 0

    # Print the catching line, or what the check printed and its exit code
    def judge(self, code, output, want_code, want_line, name=None):
        line = re.search(want_line + ".*", output, re.M)
        if code == want_code and line:
            self.passed += 1
            print(f"{name}: {line.group(0)}" if name else f"  caught: {line.group(0)}")
            return
        self.failed += 1
        print(self.shown(output))
        verdict = f"{name}: not as expected" if name else "  not caught"
        print(f"{verdict} (exit {code}, expected {want_code})")

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0
