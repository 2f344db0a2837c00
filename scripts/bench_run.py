"""Run a simulation and collect the bench's own lines"""

import subprocess
import time


def run_bench(command, log_path, prefix, timeout):
    """Exit code (None on time-out), the lines that begin with prefix, and seconds."""
    start = time.time()
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        with open(log_path, "a") as log:
            log.write(f"{prefix} the simulator does not start: {error}\n")
        code = 127
    lines = [line.rstrip() for line in open(log_path) if line.startswith(prefix)]
    return code, lines, time.time() - start
