# =============================================================================
# checklib.py - verdict lines shared by the own checks
# =============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
BUILD_DIR = PROJECT_DIR / "build" / "own"
ENGINE_RESULTS = PROJECT_DIR / "build/engine/results/ihp-sg13g2/mspa_engine/base"
TOP_RESULTS = PROJECT_DIR / "build/top/results/ihp-sg13g2/mspa_top/base"


class Checker:
    def __init__(self, check):
        self.check_name = check
        self.passed = 0
        self.failed = 0

    def check(self, item, passed, detail):
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict} {self.check_name} {item}: {detail}", flush=True)
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        return passed

    def fail(self, item, detail):
        return self.check(item, False, detail)

    def finish(self):
        # A check that judged nothing has not run, so it fails.
        if self.passed + self.failed == 0:
            self.fail("run", "no item was judged")
        total = self.passed + self.failed
        print(f"{self.check_name}: {self.passed} of {total} items passed", flush=True)
        sys.exit(1 if self.failed else 0)


def missing_inputs(checker, paths):
    """Fail one item for every input file that does not exist."""
    missing = [Path(path) for path in paths if not Path(path).is_file()]
    for path in missing:
        checker.fail("inputs", f"missing {path}")
    return bool(missing)


def missing_tools(checker, tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    for tool in missing:
        checker.fail("tools", f"{tool} is not installed")
    return bool(missing)


def run(checker, item, command, log, timeout, cwd=None):
    """Run a tool, keep its output in log, and fail item if it does not end cleanly."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        checker.fail(item, f"{command[0]} ran past {timeout} s (log {log})")
        return None
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        checker.fail(item, f"{command[0]} exited with {result.returncode} (log {log}): {tail}")
        return None
    return text
