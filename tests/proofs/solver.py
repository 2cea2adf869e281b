"""Runs SymbiYosys on proof.sby in a work folder."""

import os
import signal
import subprocess


def end_session(session):
    groups = {session}
    for entry in os.listdir("/proc"):
        if entry.isdigit():
            try:
                fields = open(f"/proc/{entry}/stat").read().rsplit(")", 1)[1].split()
            except OSError:
                continue
            if int(fields[3]) == session:
                groups.add(int(fields[2]))
    for group in groups:
        try:
            os.killpg(group, signal.SIGKILL)
        except ProcessLookupError:
            pass


def run_sby(folder, timeout):
    """Returns the log, or None after a time-out."""
    # sby starts each engine in a process group of its own inside the session it leads, so a time-out ends
    # every group of that session.
    env = dict(os.environ, TMPDIR="/tmp")
    run = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=folder, env=env, stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        log, _ = run.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        end_session(run.pid)
        run.communicate()
        return None
    return log
