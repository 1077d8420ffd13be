"""Runs the simulator for the own checks."""

import shlex
import subprocess
from pathlib import Path


class SimulationError(Exception):
    pass


def run(command, arguments, work, log_name, timeout=3600):
    """Runs one simulation in work and returns its printed lines; the log keeps them."""
    words = shlex.split(command) + [str(argument) for argument in arguments]
    log = Path(work) / log_name
    print(f"running: {' '.join(words[:3])} ... ({log})", flush=True)
    try:
        result = subprocess.run(words, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
    except FileNotFoundError as error:
        raise SimulationError(f"simulator not found: {error}") from error
    except subprocess.TimeoutExpired as error:
        raise SimulationError(f"simulation ran past {timeout} s") from error
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise SimulationError(f"simulator exit code {result.returncode}, last lines:\n{tail}")
    return result.stdout.splitlines()
