#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

# corners of the flat reports, as make names them in STA_CORNERS; the clock trees are reported at all three
CORNERS = tuple(os.environ.get("STA_CORNERS", "SS FF").split())
CLOCK_CORNERS = ("SS", "TT", "FF")
FLAT_MODES = ("func", "shift")
# sign-off allows 60 ps at TT, and the tree keeps a margin to it
CLOCK_PIN_SLEW_TT_PS = 55.0
FIGURE = re.compile(r"^figure (\S+) (-?\d+(?:\.\d+)?)$")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")


class BrokenReport(Exception):
    pass


def read_report(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise BrokenReport(f"{path}: missing or empty")
    figures = {}
    sections = {}
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("section "):
            section = line.split(None, 1)[1]
            sections[section] = []
        elif section is not None:
            sections[section].append(line)
        else:
            match = FIGURE.match(line)
            if not match:
                raise BrokenReport(f"{path}:{number}: unreadable line: {line!r}")
            figures[match.group(1)] = float(match.group(2))
    for name, lines in sections.items():
        if not any(SLACK.match(line) for line in lines):
            raise BrokenReport(f"{path}: section {name} holds no path")
    return figures, sections


def need(figures, path, *names):
    missing = [name for name in names if name not in figures]
    if missing:
        raise BrokenReport(f"{path}: no figure {', '.join(missing)}")
    return [figures[name] for name in names]


def need_sections(sections, path, *names):
    missing = [name for name in names if name not in sections]
    if missing:
        raise BrokenReport(f"{path}: no section {', '.join(missing)}")


def paths_of(lines):
    found = []
    start = end = None
    for line in lines:
        if line.startswith("Startpoint: "):
            start = line.split(None, 1)[1]
        elif line.startswith("Endpoint: "):
            end = line.split(None, 1)[1]
        else:
            match = SLACK.match(line)
            if match:
                if start is None or end is None:
                    raise BrokenReport(f"path without start or end point before slack {match.group(1)}")
                found.append((float(match.group(1)), start, end))
                start = end = None
    return found


def table(title, header, rows):
    print(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print()


def verdict(results):
    for ok, text in results:
        print(("PASS  " if ok else "FAIL  ") + text)
    return 0 if all(ok for ok, _ in results) else 1


def flat(root):
    reports = {}
    for mode in FLAT_MODES:
        for corner in CORNERS:
            path = root / f"flat_{mode}_{corner}.rpt"
            reports[f"{mode} {corner}"] = (path, *read_report(path))
    first = reports[f"{FLAT_MODES[0]} {CORNERS[0]}"]
    tiles = sorted({name.split("_setup_wns_ps")[0] for name in first[1] if re.match(r"u_tile\d+_setup_wns_ps$", name)})
    if len(tiles) != 4:
        raise BrokenReport(f"{first[0]}: figures of four tiles expected, found {tiles}")
    crossings = [f"cross_{way}_{check}" for way in ("out", "in") for check in ("setup", "hold")]
    rows = []
    results = []
    for corner, (path, figures, sections) in reports.items():
        need_sections(sections, path, "setup_worst", "hold_worst", *crossings)
        setup, tns, hold, hold_tns, setup_failing, hold_failing = need(
            figures, path, "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "setup_failing", "hold_failing")
        cross = need(figures, path, *[f"{name}_wns_ps" for name in crossings])
        inside = need(figures, path, *[f"{tile}_hold_wns_ps" for tile in tiles])
        rows.append([corner, f"{setup:.1f}", f"{tns:.1f}", int(setup_failing), f"{hold:.1f}", f"{hold_tns:.1f}",
                     int(hold_failing), *[f"{value:.1f}" for value in cross], f"{min(inside):.1f}"])
        results.append((setup >= 0, f"flat setup at {corner}: WNS {setup:.1f} ps, TNS {tns:.1f} ps"))
        results.append((hold >= 0, f"flat hold at {corner}: WNS {hold:.1f} ps, TNS {hold_tns:.1f} ps"))
        offset, limit = need(figures, path, "clk_port_offset_ps", "clk_port_limit_ps")
        results.append((offset <= limit, f"flat port registers of clk at {corner}: {offset:.1f} ps from the mean, limit {limit:.1f} ps"))
    table("Flat timing (ps)",
          ["mode and corner", "WNS", "TNS", "failing", "hold WNS", "hold TNS", "failing", "out setup", "out hold",
           "in setup", "in hold", "tile hold"], rows)

    rows = []
    for corner, (path, figures, _) in reports.items():
        for level in ["top", *tiles, "all"]:
            prefix = "clk" if level == "all" else f"clk_{level}"
            low, center, high, skew = need(figures, path, *[f"{prefix}_{kind}_ps" for kind in ("min", "mean", "max", "skew")])
            rows.append([corner, level, f"{low:.1f}", f"{center:.1f}", f"{high:.1f}", f"{skew:.1f}"])
    table("Flat clock arrival at the registers of clk (ps)", ["mode and corner", "registers", "min", "mean", "max", "skew"], rows)

    for corner, (path, _, sections) in reports.items():
        for name in ["setup_worst", "hold_worst", *crossings]:
            found = paths_of(sections[name])
            if not found:
                raise BrokenReport(f"{path}: section {name} has no readable path")
            print(f"{name} at {corner}:")
            for slack, start, end in sorted(found)[:5]:
                print(f"  {slack:8.1f}  {start}  ->  {end}")
        print()
    return verdict(results)


def clock_tree(tile_root, top_root):
    rows = []
    blocks = []
    results = []
    for level, root, clocks in (("spg_tile", tile_root, ["clk"]), ("spg_engine", top_root, ["clk", "reg_clk"])):
        for corner in CLOCK_CORNERS:
            path = root / f"clock_tree_{corner}.rpt"
            figures, _ = read_report(path)
            for clock in clocks:
                low, center, high, skew, path_skew, slew, offset, limit = need(
                    figures, path, *[f"{clock}_{kind}_ps" for kind in ("min", "mean", "max", "skew", "path_skew", "clock_pin_slew")],
                    f"{clock}_port_offset_ps", f"{clock}_port_limit_ps")
                (sinks,) = need(figures, path, f"{clock}_sinks")
                rows.append([level, clock, corner, int(sinks), f"{low:.1f}", f"{center:.1f}", f"{high:.1f}", f"{skew:.1f}",
                             f"{path_skew:.1f}", f"{slew:.1f}", f"{offset:.1f}", f"{limit:.1f}"])
                if corner == "TT":
                    results.append((slew <= CLOCK_PIN_SLEW_TT_PS, f"{level} clock pin slew of {clock} at TT: {slew:.1f} ps, "
                                                                  f"aim {CLOCK_PIN_SLEW_TT_PS:.1f} ps"))
                results.append((offset <= limit, f"{level} port registers of {clock} at {corner}: {offset:.1f} ps from the mean, "
                                                 f"limit {limit:.1f} ps"))
            tiles = sorted({name.split("_pin_arrival_ps")[0] for name in figures if name.endswith("_pin_arrival_ps")})
            if level == "spg_engine" and not tiles:
                raise BrokenReport(f"{path}: no tile clock pin figures")
            for tile in tiles:
                arrival, slew, early, late, offset = need(
                    figures, path, *[f"{tile}_{kind}_ps" for kind in ("pin_arrival", "pin_slew", "insertion_min", "insertion_max", "offset")])
                blocks.append([corner, tile, f"{arrival:.1f}", f"{slew:.1f}", f"{early:.1f}", f"{late:.1f}",
                               f"{arrival + (early + late) / 2:.1f}", f"{offset:.1f}"])
    table("Clock trees, func mode (ps)",
          ["level", "clock", "corner", "registers", "min", "mean", "max", "skew", "path skew", "pin slew", "port offset", "limit"], rows)
    table("Tiles at the top, insertion from the tile's timing view (ps)",
          ["corner", "tile", "pin arrival", "pin slew", "insertion min", "insertion max", "total", "from top mean"], blocks)
    return verdict(results)


def main():
    arguments = sys.argv[1:]
    try:
        if arguments[:1] == ["flat"] and len(arguments) == 2:
            return flat(Path(arguments[1]))
        if arguments[:1] == ["clock-tree"] and len(arguments) == 3:
            return clock_tree(Path(arguments[1]), Path(arguments[2]))
    except BrokenReport as problem:
        print(f"ERROR {problem}", file=sys.stderr)
        return 2
    print("usage: timing_summary.py flat FLAT_DIR | clock-tree TILE_DIR TOP_DIR", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
