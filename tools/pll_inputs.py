#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pll_inputs.py: routed input path of every PLL
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from crossing_check import CheckError, load_json  # noqa: E402
from handoff_tables import DEDICATED_INPUTS, LPF, read_lpf  # noqa: E402
from pinplan import IODB, load_pins  # noqa: E402

# A route through the reference clock select from a pad enters on one of
# JREFCLKn_1 to _6. JREFCLKn_0 comes from the fabric and the global nets.
PAD_ENTRY = re.compile(r"/JREFCLK[01]_[1-9]$")


def top_module(routed_path):
    modules = load_json(routed_path).get("modules", {})
    if len(modules) != 1:
        raise CheckError(f"{routed_path} holds {len(modules)} modules, expected one")
    return next(iter(modules.values()))


def check(seed_dir, pins, locate):
    module = top_module(seed_dir / "routed.json")
    cells = module.get("cells", {})
    drivers, routes, names = {}, {}, {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, port)
    for net_name, net in module.get("netnames", {}).items():
        # A port keeps its own name beside the names of the nets it feeds
        for bit in net.get("bits", []):
            if "." not in net_name or bit not in names:
                names[bit] = net_name
        routing = net.get("attributes", {}).get("ROUTING")
        if routing and len(net.get("bits", [])) == 1:
            routes[net["bits"][0]] = routing.split(";")[0::3]

    lines, failed = [], []
    plls = sorted(name for name, cell in cells.items() if cell.get("type") == "EHXPLLL")
    if not plls:
        raise CheckError("no EHXPLLL in the routed design")
    for name in plls:
        cell = cells[name]
        site = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        if site not in DEDICATED_INPUTS:
            raise CheckError(f"{name} is at {site or 'no site'}, not a PLL site")
        bit = cell["connections"]["CLKI"][0]
        if bit not in routes:
            raise CheckError(f"{name}: CLKI net has no routing")
        source, _ = drivers.get(bit, (None, None))
        through_buffer = source is not None and cells[source]["type"] == "DCCA"
        if through_buffer:
            source, _ = drivers.get(cells[source]["connections"]["CLKI"][0], (None, None))
        if source is None or cells[source]["type"] != "TRELLIS_IO":
            raise CheckError(f"{name}: CLKI does not come from a pin")
        port = names.get(cells[source]["connections"].get("B", [None])[0])
        pin = locate.get(port)
        if pin is None:
            raise CheckError(f"{name}: port {port} has no LOCATE")
        function = pins[pin]["function"]
        entry = [wire for wire in routes[bit] if wire.startswith(site.rsplit("/", 1)[0] + "/")
                 and PAD_ENTRY.search(wire)]
        path = "dedicated" if entry and not through_buffer else "global"
        expected = "dedicated" if function in DEDICATED_INPUTS[site] else "global"
        verdict = "PASS" if path == expected else "FAIL"
        if verdict == "FAIL":
            failed.append(name)
        lines.append(f"  {name:17} {site:19} {port} at {pin} ({function or 'plain'}): "
                     f"{path}{' through ' + entry[0] if entry else ''}, expected {expected}  {verdict}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--lpf", default=LPF)
    parser.add_argument("seeds", nargs="+", type=Path, metavar="SEED_DIR")
    args = parser.parse_args()
    pins = load_pins(args.iodb)
    locate = read_lpf(args.lpf)[0]
    bad = 0
    for seed_dir in args.seeds:
        try:
            lines, failed = check(seed_dir, pins, locate)
        except (CheckError, KeyError, IndexError) as error:
            lines, failed = [f"  {error}"], ["check"]
        print(f"{seed_dir.name} PLL inputs: {'FAIL' if failed else 'PASS'}")
        print("\n".join(lines))
        bad += bool(failed)
    print(f"pll inputs: {len(args.seeds) - bad} passed, {bad} failed")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
