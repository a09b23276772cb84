"""Clock insertion delay and skew report"""

import argparse
import fnmatch
import re
import statistics
import sys
import tomllib
from pathlib import Path

# Port skew is judged by sign-off. The report prints the offset beside the allowance of the ASAP7 rule
# (5% of the period or 30 ps, whichever is larger) for reference only.
PORT_SKEW_SHARE = 0.05
PORT_SKEW_FLOOR_PS = 30.0

# The plan's clock tree criteria: the slice's insertion delay at SS, and the mean register arrival of
# each slice against the top's at SS and FF
SLICE_INSERTION_LIMIT_PS = 250.0
SLICE_INSERTION_CORNER = "SS"
BALANCE_LIMIT_PS = 30.0
BALANCE_CORNERS = ("SS", "FF")
MODE = "func"
PAIR_COUNT = 5


class InputError(Exception):
    pass


class Session:
    def __init__(self, path):
        self.path = path
        self.values = {}
        self.clocks = {}
        self.sinks = []
        self.pairs = []
        self.spef_warnings = []
        self.unannotated_nets = []
        self.read()

    def read(self):
        if not self.path.exists():
            raise InputError(f"{self.path} does not exist")
        ended = False
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key in ("level", "corner", "odb", "spef"):
                    self.values[key] = words[1]
                elif key == "spef_warnings":
                    self.values[key] = int(words[1])
                elif key == "spef_warning":
                    self.spef_warnings.append(line.split(None, 1)[1])
                elif key == "unannotated_drivers":
                    self.values["unannotated"] = words[1]
                    self.values["unloaded"] = int(words[2])
                elif key == "unannotated_net":
                    self.unannotated_nets.append(" ".join(words[1:]))
                elif key == "clock":
                    self.clocks[words[1]] = float(words[2])
                elif key == "sink":
                    clock, kind, port, late, early, pin = words[1:7]
                    late = None if late == "none" else float(late)
                    early = None if early == "none" else float(early)
                    self.sinks.append((clock, kind, port == "1", late, early, pin))
                elif key == "pair":
                    check, slack, launch, capture = words[1:5]
                    self.pairs.append((check, float(slack), launch, capture))
                elif key == "end":
                    ended = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise InputError(f"{self.path}:{number}: unparsed line: {line}")
        if not ended:
            raise InputError(f"{self.path} ends before its end line")
        for key in ("level", "corner", "spef_warnings", "unannotated"):
            if key not in self.values:
                raise InputError(f"{self.path} has no {key} line")
        if not self.clocks:
            raise InputError(f"{self.path} names no clock")

    @property
    def level(self):
        return self.values["level"]

    @property
    def corner(self):
        return self.values["corner"]


class Verdicts:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def add(self, status, item, text):
        line = f"{status} {item}: {text}"
        print(line)
        self.lines.append(line)
        if status == "FAIL":
            self.failed += 1


def clock_limit(limits, clock):
    """Period of the first timing.clock entry of the functional mode that names the clock"""
    for entry in limits.get("timing", {}).get("clock", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        modes = entry.get("modes")
        if modes is not None and MODE not in modes:
            continue
        if any(fnmatch.fnmatchcase(clock, name) for name in names) and "period_ns" in entry:
            return 1000.0 * entry["period_ns"]
    return None


def view_insertion(path):
    """Minimum and maximum clock tree path of the slice's clock pin, rising, in ps"""
    if not path.exists():
        raise InputError(f"slice view {path} does not exist")
    text = path.read_text()
    unit = re.search(r'time_unit\s*:\s*"1ps"', text)
    if not unit:
        raise InputError(f"{path}: time unit is not 1ps")
    found = {}
    for kind in ("min", "max"):
        match = re.search(kind + r'_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)', text)
        if not match:
            raise InputError(f"{path}: no {kind}_clock_tree_path on the clock pin")
        found[kind] = float(match.group(1))
    return found["min"], found["max"]


def statistics_of(values):
    return min(values), statistics.fmean(values), max(values)


def report_session(session, limits, view, verdicts, out):
    name = f"{session.level} {session.corner}"
    out.append(f"{name}: {session.values.get('odb', '?')}")
    out.append(f"{name}: {session.values.get('spef', '?')}")

    # Parasitics
    warnings = session.values["spef_warnings"]
    unannotated = session.values["unannotated"]
    if warnings or unannotated != "0":
        if unannotated == "unread":
            detail = f"{warnings} warnings reading the SPEF, the annotation report could not be read"
        else:
            detail = f"{warnings} warnings reading the SPEF, {unannotated} loaded nets without parasitics"
        for text in session.spef_warnings + session.unannotated_nets:
            detail += f"; {text}"
        verdicts.add("FAIL", f"parasitics {name}", detail)
    else:
        verdicts.add("INFO", f"parasitics {name}",
                     f"every loaded net annotated ({session.values['unloaded']} drivers without loads)")

    stray = [sink[5] for sink in session.sinks if sink[0] not in session.clocks]
    if stray:
        verdicts.add("FAIL", f"clocks {name}", f"{len(stray)} macro clock pins reached by no clock, first {stray[0]}")
    rows = []
    for clock in session.clocks:
        sinks = [sink for sink in session.sinks if sink[0] == clock]
        unclocked = [sink[5] for sink in sinks if sink[3] is None]
        if unclocked:
            verdicts.add("FAIL", f"arrival {name} {clock}",
                         f"{len(unclocked)} clock pins without an arrival, first {unclocked[0]}")
        timed = [sink for sink in sinks if sink[3] is not None and sink[1] in ("register", "macro")]
        if not timed:
            verdicts.add("FAIL", f"insertion {name} {clock}", "no register or macro clock pin")
            continue
        low, mean, high = statistics_of([sink[3] for sink in timed])
        earliest = min(timed, key=lambda sink: sink[3])
        latest = max(timed, key=lambda sink: sink[3])
        detail = (f"{len(timed)} register and macro clock pins, {low:.1f} / {mean:.1f} / {high:.1f} ps, "
                  f"skew {high - low:.1f} ps between {latest[5]} and {earliest[5]}")
        if session.level == "mir_slice" and session.corner == SLICE_INSERTION_CORNER:
            status = "PASS" if high <= SLICE_INSERTION_LIMIT_PS else "FAIL"
            verdicts.add(status, f"insertion {name} {clock}",
                         detail + f", the plan allows {SLICE_INSERTION_LIMIT_PS:.0f} ps")
        else:
            verdicts.add("INFO", f"insertion {name} {clock}", detail)
        for sink in timed:
            if sink[1] == "macro":
                out.append(f"{name} {clock}: macro clock pin {sink[5]} late {sink[3]:.1f} ps, early {sink[4]:.1f} ps")

        # Port registers against the mean of every register
        registers = [sink[3] for sink in timed if sink[1] == "register"] or [sink[3] for sink in timed]
        register_mean = statistics.fmean(registers)
        ports = [sink for sink in timed if sink[1] == "register" and sink[2]]
        limit_period = clock_limit(limits, clock)
        port_text = "-"
        if not ports:
            verdicts.add("INFO", f"port skew {name} {clock}", "no registers on port paths")
        else:
            worst = max(ports, key=lambda sink: abs(sink[3] - register_mean))
            offset = abs(worst[3] - register_mean)
            port_low, _, port_high = statistics_of([sink[3] for sink in ports])
            detail = (f"{len(ports)} port registers, {port_low:.1f} to {port_high:.1f} ps "
                      f"(skew {port_high - port_low:.1f} ps), furthest {offset:.1f} ps from the register mean "
                      f"{register_mean:.1f} ps at {worst[5]} ({worst[3]:.1f} ps)")
            if limit_period is None:
                verdicts.add("INFO", f"port skew {name} {clock}", detail + ", no limit for this clock")
                port_text = f"{offset:.1f}"
            else:
                allowed = max(PORT_SKEW_SHARE * limit_period, PORT_SKEW_FLOOR_PS)
                verdicts.add("INFO", f"port skew {name} {clock}", detail + f", sign-off allows {allowed:.1f} ps")
                port_text = f"{offset:.1f} / {allowed:.1f}"
                over = sorted((sink for sink in ports if abs(sink[3] - register_mean) > allowed),
                              key=lambda sink: -abs(sink[3] - register_mean))
                for sink in over[:PAIR_COUNT]:
                    out.append(f"{name} {clock}: port register {sink[5]} at {sink[3]:.1f} ps, "
                               f"{sink[3] - register_mean:+.1f} ps from the mean, over the allowance")
        rows.append((session.level, session.corner, clock, len(timed), low, mean, high, high - low,
                     len(ports), port_text))

    # Worst pairs among the worst paths between registers, a slice's pin taken at the centre of its view
    late = {sink[5]: sink[3] for sink in session.sinks if sink[3] is not None}
    if view is not None:
        for sink in session.sinks:
            if sink[1] == "slice" and sink[3] is not None:
                late[sink[5]] = sink[3] + (view[0] + view[1]) / 2.0
    for check in ("setup", "hold"):
        worst = {}
        for kind, slack, launch, capture in session.pairs:
            if kind == check and (launch, capture) not in worst:
                worst[(launch, capture)] = slack
        pairs = [(late[capture] - late[launch], slack, launch, capture)
                 for (launch, capture), slack in worst.items()]
        if not pairs:
            verdicts.add("INFO", f"pairs {name} {check}", "no paths between registers")
            continue
        # Skew hurts setup when the capture clock is early, and hold when it is late
        pairs.sort(key=lambda pair: pair[0] if check == "setup" else -pair[0])
        out.append(f"{name}: worst {check} skew, capture less launch, over {len(pairs)} register pairs "
                   f"of the worst {check} paths")
        for capture_skew, slack, launch, capture in pairs[:PAIR_COUNT]:
            out.append(f"    {capture_skew:+7.1f} ps  slack {slack:7.1f} ps  {launch} -> {capture}")
    return rows


def report_slices(session, slice_sessions, view, verdicts, out):
    """Arrival at each slice's clock pin plus the insertion that the slice's view gives"""
    name = f"{session.level} {session.corner}"
    view_min, view_max = view
    slices = [sink for sink in session.sinks if sink[1] == "slice"]
    if not slices:
        verdicts.add("FAIL", f"slices {name}", "no slice clock pin found")
        return []
    own = slice_sessions.get(session.corner)
    if own is not None:
        own_late = [sink[3] for sink in own.sinks if sink[1] in ("register", "macro") and sink[3] is not None]
        own_early = [sink[4] for sink in own.sinks if sink[1] in ("register", "macro") and sink[4] is not None]
        verdicts.add("INFO", f"slice view {name}",
                     f"view insertion {view_min:.1f} to {view_max:.1f} ps, the slice's own session "
                     f"{min(own_early):.1f} (early) to {max(own_late):.1f} ps (late)")
    own_mean = None
    if own is not None:
        own_registers = [sink[3] for sink in own.sinks if sink[1] == "register" and sink[3] is not None]
        if own_registers:
            own_mean = statistics.fmean(own_registers)
    judged = session.corner in BALANCE_CORNERS
    if judged and own_mean is None:
        verdicts.add("FAIL", f"balance {name}", "no session of the slice at this corner for its register mean")
    rows = []
    for clock in session.clocks:
        top = [sink[3] for sink in session.sinks
               if sink[0] == clock and sink[1] == "register" and sink[3] is not None]
        top_mean = statistics.fmean(top) if top else None
        for sink in slices:
            if sink[0] != clock:
                continue
            if sink[3] is None:
                verdicts.add("FAIL", f"slice clock {name} {sink[5]}", "no clock arrival")
                continue
            earliest = sink[4] + view_min
            latest = sink[3] + view_max
            centre = sink[3] + (view_min + view_max) / 2.0
            detail = (f"pin {sink[3]:.1f} ps (early {sink[4]:.1f}), slice flops {earliest:.1f} (early) to "
                      f"{latest:.1f} ps (late)")
            if top_mean is not None:
                detail += f", top registers' mean less the slice's centre {top_mean - centre:+.1f} ps"
            verdicts.add("INFO", f"slice clock {name} {clock} {sink[5]}", detail)

            # The plan's balance: the slice's register mean is its pin's arrival plus the mean that its
            # own session gives
            if judged and own_mean is not None and top_mean is not None:
                slice_mean = sink[3] + own_mean
                balance = top_mean - slice_mean
                status = "PASS" if abs(balance) <= BALANCE_LIMIT_PS else "FAIL"
                verdicts.add(status, f"balance {name} {clock} {sink[5]}",
                             f"top registers' mean {top_mean:.1f} ps, slice registers' mean {slice_mean:.1f} ps "
                             f"(pin {sink[3]:.1f} + {own_mean:.1f}), top less slice {balance:+.1f} ps, "
                             f"the plan allows {BALANCE_LIMIT_PS:.0f} ps")
            rows.append((session.corner, clock, sink[5], sink[3], sink[4], view_min, view_max, earliest, latest,
                         top_mean - centre if top_mean is not None else None))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True, type=Path, help="directory of the NAME.limits.toml files")
    parser.add_argument("--views", type=Path, help="directory of the slice's mir_slice_CORNER.lib views")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("sessions", nargs="+", type=Path)
    args = parser.parse_args()

    verdicts = Verdicts()
    details = []
    table = []
    slice_table = []
    try:
        sessions = [Session(path) for path in args.sessions]
        slice_sessions = {session.corner: session for session in sessions if session.level == "mir_slice"}
        for session in sessions:
            limits_path = args.limits / f"{session.level}.limits.toml"
            if not limits_path.exists():
                raise InputError(f"{limits_path} does not exist")
            limits = tomllib.loads(limits_path.read_text())
            if limits.get("kit") != "asap7":
                raise InputError(f"{limits_path}: kit {limits.get('kit')}, the port skew rule is for asap7")
            print(f"clock report: {session.level} {session.corner} from {session.path}")
            view = None
            if session.level == "mir_top":
                if args.views is None:
                    raise InputError("the top needs --views for the slice's insertion delay")
                view = view_insertion(args.views / f"mir_slice_{session.corner}.lib")
            table += report_session(session, limits, view, verdicts, details)
            if view is not None:
                slice_table += report_slices(session, slice_sessions, view, verdicts, details)
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        verdicts.add("FAIL", "input", str(error))

    # Write the report
    lines = ["Clock insertion delay and skew, functional mode, late rising arrivals in ps", ""]
    header = ("level", "corner", "clock", "pins", "min", "mean", "max", "skew", "port regs", "port offset / limit")
    widths = (10, 6, 9, 6, 7, 7, 7, 6, 9, 19)
    lines.append("  ".join(f"{text:>{width}}" for text, width in zip(header, widths)))
    for row in table:
        level, corner, clock, count, low, mean, high, skew, ports, port_text = row
        cells = (level, corner, clock, str(count), f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}",
                 str(ports), port_text)
        lines.append("  ".join(f"{text:>{width}}" for text, width in zip(cells, widths)))
    if slice_table:
        lines += ["", "Slices at the top: pin arrival plus the slice view's clock tree path"]
        header = ("corner", "clock", "pin", "late", "early", "view min", "view max", "flops min", "flops max",
                  "top - slice")
        widths = (6, 9, 14, 7, 7, 8, 8, 9, 9, 11)
        lines.append("  ".join(f"{text:>{width}}" for text, width in zip(header, widths)))
        for row in slice_table:
            corner, clock, pin, late, early, view_min, view_max, earliest, latest, balance = row
            cells = (corner, clock, pin, f"{late:.1f}", f"{early:.1f}", f"{view_min:.1f}", f"{view_max:.1f}",
                     f"{earliest:.1f}", f"{latest:.1f}", "-" if balance is None else f"{balance:+.1f}")
            lines.append("  ".join(f"{text:>{width}}" for text, width in zip(cells, widths)))
    lines += ["", *details, "", *verdicts.lines, ""]
    if verdicts.failed == 0:
        verdict = "CLOCK REPORT PASS"
    else:
        verdict = f"CLOCK REPORT FAIL: {verdicts.failed} of the checked items failed"
    lines.append(verdict)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"clock report: wrote {args.out}")
    print(verdict)
    return 0 if verdicts.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
