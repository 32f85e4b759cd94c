#!/usr/bin/env python3
"""Run a command and record its memory and time.

usage: mem_peak.py SUMMARY -- COMMAND [ARG ...]

Every two seconds the resident memory of the command's whole process tree is summed from
/proc, and the machine's memory in use (MemTotal less MemAvailable) is read as well. SUMMARY
gets one line of figures when the command ends:

    peak_tree_gb 21.4 peak_process_gb 17.7 peak_process firefly peak_machine_gb 23.0 elapsed_s 2880 exit 0

The tree's sum counts shared pages once in each process that maps them, so it is an upper
bound of what the command holds. The exit status is the command's. A /proc that cannot be read
ends the command and fails, since a figure that was not measured is not a figure.
"""
import os
import subprocess
import sys
import time

PERIOD_S = 2.0


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
        except OSError:
            continue  # the process ended between listing and reading
        # the name is in parentheses and may hold spaces
        rest = stat[stat.rindex(")") + 2:].split()
        parents[int(entry)] = int(rest[1])
    return parents


def rss_kb(pid):
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        return 0
    return 0  # a kernel thread or a zombie holds none


def name_of(pid):
    try:
        with open(f"/proc/{pid}/comm") as handle:
            return handle.read().strip()
    except OSError:
        return "?"


def machine_used_kb():
    fields = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, value = line.split(":", 1)
            fields[key] = int(value.split()[0])
    return fields["MemTotal"] - fields["MemAvailable"]


def tree_of(root, parents):
    tree = {root}
    grown = True
    while grown:
        grown = False
        for pid, parent in parents.items():
            if parent in tree and pid not in tree:
                tree.add(pid)
                grown = True
    return tree


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit(__doc__)
    summary = sys.argv[1]
    start = time.time()
    child = subprocess.Popen(sys.argv[3:])
    peak_tree = peak_process = peak_machine = 0
    peak_name = "-"
    try:
        while child.poll() is None:
            tree = tree_of(child.pid, children_map())
            sizes = {pid: rss_kb(pid) for pid in tree}
            total = sum(sizes.values())
            biggest = max(sizes, key=sizes.get)
            peak_tree = max(peak_tree, total)
            if sizes[biggest] > peak_process:
                peak_process = sizes[biggest]
                peak_name = name_of(biggest)
            peak_machine = max(peak_machine, machine_used_kb())
            time.sleep(PERIOD_S)
    except (OSError, ValueError, KeyError) as error:
        child.kill()
        child.wait()
        sys.exit(f"mem_peak: memory could not be read: {error}")
    status = child.returncode
    line = (f"peak_tree_gb {peak_tree / 1048576:.1f} peak_process_gb {peak_process / 1048576:.1f} "
            f"peak_process {peak_name} peak_machine_gb {peak_machine / 1048576:.1f} "
            f"elapsed_s {time.time() - start:.0f} exit {status}")
    with open(summary, "w") as handle:
        handle.write(line + "\n")
    print(f"mem_peak: {' '.join(sys.argv[3:6])} ...: {line}")
    sys.exit(status)


if __name__ == "__main__":
    main()
