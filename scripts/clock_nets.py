# ============================================================================
# clock_nets.py : tables of clock nets, placement against routing
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

CLOCKS = ("clk_core", "clk_smp", "hclk")
KINDS = ("port", "trunk_0", "trunk_1", "tap", "delay", "gated", "level_0", "branch", "leaf")


def kind_of(name):
    if name in CLOCKS:
        return "port"
    for trunk in ("trunk_0", "trunk_1"):
        if name.endswith(f"_{trunk}_out"):
            return trunk
    if "_delay_" in name:
        return "delay"
    if name.startswith("gated_clock"):
        return "gated"
    if name.startswith("clknet_leaf_"):
        return "leaf"
    if name.startswith("clknet_0_"):
        return "level_0"
    if name.startswith("clknet_"):
        return "branch"
    if re.search(r"_tap_\w+_out$", name):
        return "tap"
    sys.exit(f"net {name} fits no kind of tree net")


def number(text):
    return float(text) if text not in ("", "None") else None


def read_nets(path):
    nets = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 10:
            sys.exit(f"{path}: unparsed line {line}")
        clock, name, loads, driver, cell = fields[:5]
        nets[name.replace("\\", "")] = dict(
            clock=clock, loads=int(loads), cell=cell.replace("sky130_fd_sc_hd__", ""),
            input=number(fields[5]), output=number(fields[6]), slew=number(fields[7]),
            latest=number(fields[8]), load_slew=number(fields[9]))
    return nets


def read_sinks(path):
    sinks = collections.defaultdict(list)
    for line in Path(path).read_text().splitlines():
        clock, _, late, middle = line.split("\t")
        sinks[clock].append((float(late), float(middle)))
    return sinks


def read_spef(path, wanted):
    """Total R and C of each wanted net."""
    totals = {}
    names = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                token = line.split()[1]
                net = names.get(token, token).replace("\\", "")
                net = net if net in wanted else None
                if net:
                    totals[net] = [0.0, 0.0]
                section = None
            elif net is None:
                if re.match(r"\*\d+ ", line):
                    token, name = line.split(None, 1)
                    names[token] = name.strip()
            elif line.startswith(("*CAP", "*RES", "*CONN")):
                section = line.strip()
            elif line.startswith("*END"):
                net = None
            elif section == "*CAP" and len(line.split()) == 3:
                totals[net][1] += float(line.split()[2])
            elif section == "*RES" and len(line.split()) == 4:
                totals[net][0] += float(line.split()[3])
    return totals


def read_segments(path, wanted, dbu=1000):
    """Routed length by layer and via count of each wanted net."""
    routes = {}
    net = None
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] in ("(", ")"):
            continue
        if len(fields) == 1:
            net = fields[0].replace("\\", "")
            if net in wanted:
                routes[net] = dict(lengths=collections.Counter(), vias=0)
            continue
        if net not in routes:
            continue
        x1, y1, layer1, x2, y2, layer2 = fields[:6]
        if layer1 != layer2:
            routes[net]["vias"] += 1
        else:
            routes[net]["lengths"][layer1] += (abs(int(x1) - int(x2)) + abs(int(y1) - int(y2))) / dbu
    return routes


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def stage(net):
    cell = net["output"] - net["input"] if net["input"] is not None else 0.0
    wire = net["latest"] - net["output"] if net["latest"] is not None else 0.0
    return cell, wire


def summary(placement, routing, spefs, routes):
    lines = [f"{'clock':<9}{'kind':<9}{'nets':>5}{'C pl':>8}{'C gr':>8}{'R pl':>7}{'R gr':>7}{'routed':>8}"
             f"{'cell pl':>8}{'cell gr':>8}{'wire pl':>8}{'wire gr':>8}  met1/met2/met3/met4 (mm)"]
    groups = collections.defaultdict(list)
    for name in placement:
        groups[(placement[name]["clock"], kind_of(name))].append(name)
    for clock in CLOCKS:
        for kind in KINDS:
            names = groups.get((clock, kind))
            if not names:
                continue
            count = len(names)
            mean = lambda values: sum(values) / count
            lengths = collections.Counter()
            for name in names:
                lengths.update(routes.get(name, {}).get("lengths", {}))
            cells = [(stage(placement[name])[0], stage(routing[name])[0]) for name in names]
            wires = [(stage(placement[name])[1], stage(routing[name])[1]) for name in names]
            layers = "/".join(f"{lengths.get(layer, 0) / 1000:.1f}" for layer in ("met1", "met2", "met3", "met4"))
            lines.append(
                f"{clock:<9}{kind:<9}{count:>5}"
                f"{mean([spefs[0][n][1] for n in names]) * 1e3:>7.1f}f{mean([spefs[1][n][1] for n in names]) * 1e3:>7.1f}f"
                f"{mean([spefs[0][n][0] for n in names]) * 1e3:>6.0f}o{mean([spefs[1][n][0] for n in names]) * 1e3:>6.0f}o"
                f"{sum(lengths.values()) / count:>7.0f}u"
                f"{mean([c[0] for c in cells]):>8.3f}{mean([c[1] for c in cells]):>8.3f}"
                f"{mean([w[0] for w in wires]):>8.3f}{mean([w[1] for w in wires]):>8.3f}  {layers}")
    return lines


def net_rows(clock, placement, routing, spefs, routes):
    lines = [f"{'net':<44}{'loads':>6}{'routed':>7}{'via':>5}{'R pl':>6}{'R gr':>6}{'C pl':>6}{'C gr':>6}"
             f"{'d pl':>7}{'d gr':>7}{'s pl':>7}{'s gr':>7}{'a pl':>7}{'a gr':>7}  layers (um)"]
    for name in sorted((n for n in placement if placement[n]["clock"] == clock),
                       key=lambda n: (KINDS.index(kind_of(n)), placement[n]["latest"] or 0.0)):
        place, route = placement[name], routing[name]
        path = routes.get(name, dict(lengths={}, vias=0))
        layers = " ".join(f"{layer[-1]}:{length:.0f}" for layer, length in sorted(path["lengths"].items()))
        lines.append(
            f"{name[:44]:<44}{place['loads']:>6}{sum(path['lengths'].values()):>7.0f}{path['vias']:>5}"
            f"{spefs[0][name][0] * 1e3:>6.0f}{spefs[1][name][0] * 1e3:>6.0f}"
            f"{spefs[0][name][1] * 1e3:>6.0f}{spefs[1][name][1] * 1e3:>6.0f}"
            f"{stage(place)[0]:>7.3f}{stage(route)[0]:>7.3f}{place['slew']:>7.3f}{route['slew']:>7.3f}"
            f"{place['latest'] or 0:>7.3f}{route['latest'] or 0:>7.3f}  {layers}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="CLOCK_NETS_OUT of scripts/clock_nets.tcl")
    parser.add_argument("segments", help="the global routes that the run read")
    parser.add_argument("--nets", metavar="CLOCK", help="one line for each net of this clock")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    wanted = [f"{stem}_{part}" for stem in ("placement", "routing") for part in ("nets.tsv", "sinks.tsv", ".spef")]
    for name in [name.replace("_.spef", ".spef") for name in wanted]:
        if not (folder / name).is_file():
            sys.exit(f"no {name} in {folder}")
    if not Path(arguments.segments).is_file():
        sys.exit(f"no global routes {arguments.segments}")

    placement = read_nets(folder / "placement_nets.tsv")
    routing = read_nets(folder / "routing_nets.tsv")
    if set(placement) != set(routing):
        sys.exit("the two runs list different clock nets")
    spefs = [read_spef(folder / f"{stem}.spef", set(placement)) for stem in ("placement", "routing")]
    for spef in spefs:
        missing = set(placement) - set(spef)
        if missing:
            sys.exit(f"{len(missing)} clock nets have no parasitics, first {sorted(missing)[0]}")
    routes = read_segments(arguments.segments, set(placement))

    print("Latest sink arrival at ss (ns), late and midpoint")
    for clock in CLOCKS:
        late_p, middle_p = map(max, zip(*read_sinks(folder / "placement_sinks.tsv")[clock]))
        late_r, middle_r = map(max, zip(*read_sinks(folder / "routing_sinks.tsv")[clock]))
        print(f"  {clock:<9} placement {late_p:.3f} {middle_p:.3f}   routing {late_r:.3f} {middle_r:.3f}"
              f"   difference {late_r - late_p:+.3f} {middle_r - middle_p:+.3f}")
    print()
    lines = net_rows(arguments.nets, placement, routing, spefs, routes) if arguments.nets else \
        summary(placement, routing, spefs, routes)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
