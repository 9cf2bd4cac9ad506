#!/usr/bin/env python3
import argparse
import sys


def clock_nets(path):
    nets = {}
    name = None
    lines = []
    in_nets = False
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if name is None:
                if not text.startswith("- "):
                    continue
                name = text.split()[1]
                lines = []
            lines.append(text)
            if text.endswith(";"):
                body = " ".join(lines)
                if "+ USE CLOCK" in body:
                    nets[name] = body
                name = None
    if not in_nets:
        raise SystemExit(f"{path}: no NETS section")
    return nets


def segments(body):
    # one entry a wire segment or via, whatever order the router wrote them in
    routing = body.split("+ ROUTED", 1)
    head = routing[0]
    parts = routing[1].rstrip(" ;").split(" NEW ") if len(routing) > 1 else []
    return head, sorted(part.strip() for part in parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = clock_nets(args.before)
    after = clock_nets(args.after)
    if not before:
        raise SystemExit(f"{args.before}: no clock net")

    differences = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            differences.append(f"removed {name}")
            continue
        if name not in before:
            differences.append(f"added {name}")
            continue
        head_before, wires_before = segments(before[name])
        head_after, wires_after = segments(after[name])
        if head_before != head_after:
            differences.append(f"pins {name}")
        gone = len(set(wires_before) - set(wires_after))
        new = len(set(wires_after) - set(wires_before))
        if gone or new:
            differences.append(f"moved {name}: {gone} segments or vias gone, {new} new")

    verdict = "FAIL" if differences else "PASS"
    summary = f"{verdict} {len(before)} clock nets compared, {len(differences)} differ"
    with open(args.report, "w") as stream:
        for line in differences + [summary]:
            stream.write(line + "\n")
    for line in differences[:20] + [summary]:
        print(line)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
