#!/usr/bin/env python3
"""Model self-tests"""

import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
tests = ["test_fp32.py", "test_walker.py", "walk_check.py", "test_model.py"]

passed = 0
failed = []
for name in tests:
    print(f"model: {name}", flush=True)
    result = subprocess.run([sys.executable, str(root / "tests" / "model" / name)], cwd=root)
    if result.returncode == 0:
        passed += 1
    else:
        failed.append(name)

if failed:
    print("model tests that failed: " + " ".join(failed))
print(f"model: {passed} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
