"""Read-back of a hand-off netlist: its instances against the routed database's.

    openroad -python -exit scripts/handoff_netlist_check.py DATABASE NETLIST logical|physical
"""

import re
import sys
from collections import Counter
from pathlib import Path

import odb

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\S+)\s+\([.)]")
DECLARATION = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", re.MULTILINE)


def main(arguments):
    if len(arguments) != 3 or arguments[2] not in ("logical", "physical"):
        print(__doc__)
        return 2
    database, netlist, kind = arguments
    routed = odb.dbDatabase.create()
    if odb.read_db(routed, database) is None:
        raise SystemExit(f"{database} can't be read")
    block = routed.getChip().getBlock()
    expected = Counter(inst.getMaster().getName() for inst in block.getInsts()
                       if kind == "physical" or not PHYSICAL.match(inst.getMaster().getName()))

    text = Path(netlist).read_text()
    if not re.search(r"^module trento_cse\b", text, re.MULTILINE):
        raise SystemExit(f"{netlist} has no module trento_cse")
    found = Counter(match.group(1) for match in map(INSTANCE.match, text.splitlines())
                    if match and match.group(1) not in ("module", "input", "output", "wire"))
    faults = [f"{master}: {found[master]} instances against {expected[master]}"
              for master in sorted(expected.keys() | found.keys()) if found[master] != expected[master]]
    physical = sum(count for master, count in found.items() if PHYSICAL.match(master))

    # Verilog keeps wires, ports and instances in one name space, which
    # OpenSTA does not enforce but synthesis and equivalence tools do
    declared = set(DECLARATION.findall(text))
    instances = [match.group(2) for match in map(INSTANCE.match, text.splitlines())
                 if match and match.group(1) not in ("module", "input", "output", "wire")]
    clashes = [name for name in instances if name in declared]
    if clashes:
        raise SystemExit(f"{netlist}: {len(clashes)} instances are named like a wire or port: {' '.join(clashes[:5])}")
    print(f"{netlist}: {sum(found.values())} instances of {len(found)} masters, {physical} physical-only")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        raise SystemExit(f"{netlist}: {len(faults)} masters differ from {database}")
    print(f"netlist read back: {sum(found.values())} instances as in the database, {physical} physical-only")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
