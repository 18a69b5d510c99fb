#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_excerpts.py  Worst timing paths of a sign-off run, in short
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+\S+\s+)?(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
LIMIT = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)")


class ExcerptError(Exception):
    pass


# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].strip()
        end = next(line.split(": ", 1)[1].strip() for line in lines if line.startswith("Endpoint: "))
        group = next(line.split(": ", 1)[1].strip() for line in lines if line.startswith("Path Group: "))
        slack = None
        for line in lines:
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None:
            raise ExcerptError(f"no slack in the path from {start}")
        yield start, end, group, slack, lines


def halves(lines):
    """Arrival stages, and the required side up to the capture pin."""
    arrival, required = [], []
    side = arrival
    for line in lines:
        if "data arrival time" in line:
            side = required
            continue
        if "data required time" in line:
            break
        match = STAGE.match(line)
        if match:
            slew, delay, time, edge, pin, cell = match.groups()
            side.append((pin, cell, float(delay), float(time)))
    return arrival, required


def clock_pin_time(stages, instance):
    for pin, cell, delay, time in stages:
        if pin.rsplit("/", 1)[0] == instance and pin.rsplit("/", 1)[-1] in ("CLK", "A_CLK", "B_CLK", "GATE"):
            return time
    return None


def excerpt(path, count):
    start, end, group, slack, lines = path
    arrival, required = halves(lines)
    if not arrival:
        raise ExcerptError(f"no stages in the path from {start}")
    start_name = start.split()[0]
    end_name = end.split()[0]
    launch = clock_pin_time(arrival, start_name)
    capture = clock_pin_time(required, end_name)
    if launch is not None:
        data = [stage for stage in arrival if stage[3] > launch]
        data_delay = arrival[-1][3] - launch
    else:
        # A port's arrival follows the clock path of its reference register
        ports = [index for index, stage in enumerate(arrival) if stage[0] == start_name]
        if not ports:
            raise ExcerptError(f"no stage at the start point {start_name}")
        data = arrival[ports[0]:]
        data_delay = arrival[-1][3] - (data[0][3] - data[0][2])
    largest = sorted(data, key=lambda stage: -stage[2])[:count]
    text = [f"  start    {start_name}",
            f"  end      {end_name} ({group})",
            f"  slack    {slack:.3f} ns"]
    if launch is not None:
        text.append(f"  launch   clock at the start point {launch:.3f} ns")
    else:
        text.append(f"  launch   port arrival {data[0][3]:.3f} ns, input delay and reference clock included")
    if capture is not None:
        text.append(f"  capture  clock at the end point {capture:.3f} ns")
    text.append(f"  data     {data_delay:.3f} ns in {len(data)} stages, largest:")
    for pin, cell, delay, time in largest:
        text.append(f"           {delay:.3f} ns  {pin} ({cell})")
    return text


def worst_limit(path):
    if not path.exists():
        raise ExcerptError(f"no report {path}")
    worst = None
    for line in path.read_text().splitlines():
        match = LIMIT.match(line)
        if match:
            entry = (float(match.group(4)), match.group(1), float(match.group(2)), float(match.group(3)))
            if worst is None or entry < worst:
                worst = entry
    return worst


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--stages", type=int, default=3)
    args = parser.parse_args()

    timing = pathlib.Path(args.run) / "timing"
    folders = sorted(folder for folder in timing.glob("*/*") if folder.is_dir())
    if not folders:
        raise ExcerptError(f"no timing reports under {timing}")
    for folder in folders:
        mode, corner = folder.parent.name, folder.name
        for check in ("setup", "hold"):
            report = folder / f"{check}.rpt"
            if not report.exists():
                raise ExcerptError(f"no report {report}")
            found = list(paths(report.read_text()))
            if not found:
                raise ExcerptError(f"no path in {report}")
            worst = min(found, key=lambda path: path[3])
            print(f"{check} {mode} {corner}")
            print("\n".join(excerpt(worst, args.stages)))
            print()
        for limit, name in (("max_slew", "transition"), ("max_capacitance", "capacitance")):
            worst = worst_limit(folder / f"{limit}.rpt")
            if worst is None:
                raise ExcerptError(f"no item in {folder / (limit + '.rpt')}")
            slack, pin, bound, value = worst
            print(f"{name} {mode} {corner}: {pin} {value:.3f} against {bound:.3f} (slack {slack:.3f})")
        print()


if __name__ == "__main__":
    try:
        main()
    except ExcerptError as error:
        sys.exit(f"path_excerpts: {error}")
