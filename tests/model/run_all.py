# Run every model self-test, clean and with its perturbed input
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECKS = ["check_accumulate.py", "check_fft.py", "check_banks.py", "check_levinson.py",
          "check_counts.py"]

passed = failed = 0
for script in CHECKS:
    for broken in (False, True):
        command = [sys.executable, os.path.join(HERE, script)] + (["--break"] if broken else [])
        run = subprocess.run(command, capture_output=True, text=True)
        # A perturbed input must make the check fail, or the check proves nothing
        good = (run.returncode != 0) if broken else (run.returncode == 0)
        if not good or not broken:
            sys.stdout.write(run.stdout + run.stderr)
        label = f"{script} {'--break fails as it must' if broken else 'passes'}"
        print(f"{'PASS' if good else 'FAIL'} {label}", flush=True)
        passed += good
        failed += not good

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
