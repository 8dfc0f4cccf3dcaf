#!/usr/bin/env python3
import argparse
import ctypes
import json
import os
import signal
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")
PR_SET_CHILD_SUBREAPER = 36
GIB = 1024 ** 3


def read_processes():
    table = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        pid = int(name)
        try:
            with open(f"/proc/{pid}/stat") as file:
                stat = file.read()
            with open(f"/proc/{pid}/statm") as file:
                rss = int(file.read().split()[1]) * PAGE
            with open(f"/proc/{pid}/cmdline", "rb") as file:
                command = file.read().replace(b"\0", b" ").decode(errors="replace").strip()
        except (FileNotFoundError, ProcessLookupError, PermissionError, IndexError, ValueError):
            continue
        # The name field can hold spaces and brackets, so the fields after it are taken from the last one.
        fields = stat[stat.rindex(")") + 2:].split()
        if fields[0] == "Z":
            continue
        table[pid] = (int(fields[1]), rss, command or stat[stat.index("(") + 1:stat.rindex(")")])
    return table


def descendants(table, root):
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    found = []
    stack = list(children.get(root, []))
    while stack:
        pid = stack.pop()
        found.append(pid)
        stack.extend(children.get(pid, []))
    return found


def main():
    parser = argparse.ArgumentParser(description="Run a command and record the peak resident memory of its process tree.")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True, help="JSON record of the peaks")
    parser.add_argument("--trace", help="CSV of every sample")
    parser.add_argument("--interval", type=float, default=1.0, help="seconds between samples")
    parser.add_argument("--keep", type=int, default=40, help="processes listed by their own peak")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command after --")
    for path in (arguments.out, arguments.trace):
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)

    # Orphans of the tree (a backgrounded sign-off run whose shell has gone) are reparented to this process, so
    # that they are still counted.
    libc = ctypes.CDLL(None, use_errno=True)
    if libc.prctl(PR_SET_CHILD_SUBREAPER, 1, 0, 0, 0) != 0:
        print(f"peak_memory: FAIL, prctl: {os.strerror(ctypes.get_errno())}", file=sys.stderr)
        return 2

    start = time.time()
    try:
        child = subprocess.Popen(command)
    except OSError as error:
        print(f"peak_memory: FAIL, {arguments.label}: {error}", file=sys.stderr)
        return 127

    def forward(number, frame):
        try:
            os.kill(child.pid, number)
        except ProcessLookupError:
            pass

    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, forward)

    me = os.getpid()
    samples = 0
    peak_tree = {"rss": 0, "time_s": 0.0, "processes": []}
    peak_single = {"rss": 0, "time_s": 0.0, "pid": None, "command": ""}
    per_process = {}
    trace = open(arguments.trace, "w") if arguments.trace else None
    if trace:
        trace.write("time_s,tree_rss_bytes,processes,largest_rss_bytes,largest_pid,largest_command\n")
    status = None

    # SAMPLING
    while True:
        now = time.time() - start
        table = read_processes()
        tree = [(pid, table[pid][1], table[pid][2]) for pid in descendants(table, me)]
        tree.sort(key=lambda entry: -entry[1])
        total = sum(rss for _, rss, _ in tree)
        samples += 1
        if total > peak_tree["rss"]:
            peak_tree = {"rss": total, "time_s": round(now, 1),
                         "processes": [{"pid": pid, "rss": rss, "command": text} for pid, rss, text in tree]}
        if tree and tree[0][1] > peak_single["rss"]:
            peak_single = {"rss": tree[0][1], "time_s": round(now, 1), "pid": tree[0][0], "command": tree[0][2]}
        for pid, rss, text in tree:
            entry = per_process.setdefault(pid, {"pid": pid, "rss": 0, "command": text, "first_s": round(now, 1)})
            entry["last_s"] = round(now, 1)
            if rss > entry["rss"]:
                entry["rss"] = rss
                entry["command"] = text
        if trace:
            largest = tree[0] if tree else (0, 0, "")
            trace.write(f"{now:.1f},{total},{len(tree)},{largest[1]},{largest[0]},\"{largest[2][:200].replace(chr(34), chr(39))}\"\n")
            trace.flush()

        # Reap every child that ended, the command itself and any orphan handed to this process.
        while True:
            try:
                pid, wait_status = os.waitpid(-1, os.WNOHANG)
            except ChildProcessError:
                break
            if pid == 0:
                break
            if pid == child.pid:
                status = os.waitstatus_to_exitcode(wait_status)
                child.returncode = status
        if status is not None:
            break
        time.sleep(arguments.interval)

    duration = time.time() - start
    if trace:
        trace.close()
    code = status if status >= 0 else 128 - status
    left = descendants(read_processes(), me)
    record = {
        "label": arguments.label,
        "command": command,
        "cwd": os.getcwd(),
        "started": time.strftime("%Y-%m-%dT%H:%M:%S", time.localtime(start)),
        "duration_s": round(duration, 1),
        "exit_code": code,
        "interval_s": arguments.interval,
        "samples": samples,
        "peak_tree_rss": peak_tree["rss"],
        "peak_tree_time_s": peak_tree["time_s"],
        "peak_tree_processes": peak_tree["processes"],
        "peak_single_rss": peak_single["rss"],
        "peak_single": peak_single,
        "largest_processes": sorted(per_process.values(), key=lambda entry: -entry["rss"])[:arguments.keep],
        "left_running": left,
    }
    with open(arguments.out, "w") as file:
        json.dump(record, file, indent=1)
        file.write("\n")

    verdict = "PASS" if code == 0 else f"FAIL, exit {code}"
    print(f"peak_memory: {arguments.label} {verdict}, {duration:.0f} s, tree {peak_tree['rss'] / GIB:.2f} GiB, "
          f"single {peak_single['rss'] / GIB:.2f} GiB ({peak_single['command'][:100]})", file=sys.stderr)
    return code


if __name__ == "__main__":
    sys.exit(main())
