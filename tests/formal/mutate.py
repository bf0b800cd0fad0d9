#!/usr/bin/env python3
"""Mutated copies of RTL modules, the proof top and the level's reader options, for the formal miters"""

import argparse
import re
import sys
from pathlib import Path


class MutationError(Exception):
    pass


def replace_once(text, pattern, replacement, where):
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        raise MutationError(f"{where}: {len(found)} matches for {pattern!r}, expected exactly one")
    match = found[0]
    return text[:match.start()] + match.expand(replacement) + text[match.end():]


def block_end(text, start):
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return start + token.end()
    raise MutationError("unbalanced begin and end")


def assigned_register(line):
    match = re.match(r"\s*(\w+)(\[[^\]]*\])?\s*<=", line)
    return match.group(1) if match else None


def split_register(text, register, where):
    """Give one register its own copy of the reset block that assigns it.

    The copy keeps the block's conditions and only that register's assignments, and the
    original block keeps the others, so an edit to the copy changes that register alone.
    Returns the text before the block, the block without the register, its copy, the
    clock and reset names, and the text after the block.
    """
    reset_line = re.compile(rf"^\s*{register}\s*<=\s*[^;]*;\s*$", re.M)
    blocks = []
    for header in re.finditer(r"always_ff\s*@\(posedge (\w+) or negedge (\w+)\)\s*begin", text):
        end = block_end(text, header.end() - len("begin"))
        if reset_line.search(text, header.end(), end):
            blocks.append((header, end))
    if len(blocks) != 1:
        raise MutationError(f"{where}: {register} is assigned in {len(blocks)} reset blocks")
    header, end = blocks[0]
    block = text[header.start():end]
    lines = block.split("\n")
    for line in lines:
        if "<=" in line and assigned_register(line) is None:
            raise MutationError(f"{where}: cannot read the assignment {line.strip()!r}")
    kept = [line for line in lines if assigned_register(line) != register]
    split = [line for line in lines if assigned_register(line) in (None, register)]
    return (text[:header.start()], "\n".join(kept), "\n".join(split),
            header.group(1), header.group(2), text[end:])


def drop_reset(text, register, where):
    """Take one register out of its asynchronous reset.

    The register keeps the same next-state logic in its own copy of the block, whose
    reset branch can never be taken, so it loads that logic at every clock edge, also
    while the reset is asserted.
    """
    before, kept, split, clock, reset, after = split_register(text, register, where)
    split = split.replace(f"posedge {clock} or negedge {reset}", f"posedge {clock}", 1)
    split = replace_once(split, rf"if \(!{reset}\)", "if (1'b0)", where)
    return before + kept + "\n\n  " + split + after


def edit_register(text, register, pattern, replacement, where):
    """Edit the logic of one register alone, in its own copy of its reset block."""
    before, kept, split, _, _, after = split_register(text, register, where)
    split = replace_once(split, pattern, replacement, where)
    return before + kept + "\n\n  " + split + after


# Edits are found by their text, so they follow edits elsewhere in the file. Modules are
# listed from the proof's unit down to the mutated one, and each is written as NAME_mutant.
MUTANTS = {
    "replica_write_through": {
        "survivors": "15 and 98 of jerez_chn, 15 and 100 of jerez_chn_l6",
        "unit": "corr_lane",
        "modules": [
            ("corr_lane", "rtl/corr_lane.sv", []),
            ("sram_sp_256x32", "rtl/sram_sp_256x32.sv",
             [(r"\(enable & ~write\)", "(enable & 1'b1)")]),
        ],
    },
    "table_write_through": {
        "survivors": "17 at both levels",
        "unit": "eq_table",
        "modules": [
            ("eq_table", "rtl/eq_table.sv", []),
            ("sram_sp_256x48", "rtl/sram_sp_256x48.sv",
             [(r"\(enable & ~write\)", "(1'b1)")]),
        ],
    },
    "replica_idle_read": {
        "survivors": "100 of jerez_chn, 93 of jerez_chn_l6",
        "unit": "corr_lane",
        "modules": [
            ("corr_lane", "rtl/corr_lane.sv",
             [(r"assign memory_enable = access_active \| read_enable;",
               "assign memory_enable = access_active | 1'b1;")]),
        ],
    },
    "align_read_unreset": {
        "survivors": "96 of jerez_chn, 98 of jerez_chn_l6",
        "unit": "align_buffer",
        "modules": [
            ("align_buffer", "rtl/align_buffer.sv", [("drop_reset", "read_enable_q")]),
        ],
    },
    "align_freeze_inverted": {
        "survivors": "109 of jerez_chn, 110 of jerez_chn_l6",
        "unit": "align_buffer",
        "modules": [
            ("align_buffer", "rtl/align_buffer.sv",
             [(("frozen_missing_first", r"end else if \(sweep_start & read_live\) begin"),
               "end else if (!(sweep_start & read_live)) begin")]),
        ],
    },
    "access_busy_inverted": {
        "survivors": "106 of jerez_chn, 107 of jerez_chn_l6",
        "unit": "cfg_regs",
        "modules": [
            ("cfg_regs", "rtl/cfg_regs.sv",
             [(r"if \(access_start\) begin(\s*)access_busy <= 1'b1;",
               r"if (!access_start) begin\1access_busy <= 1'b1;")]),
        ],
    },
    # Caught by the bench, for the bad cases: each proof must fail on one of these
    "align_push_stuck": {
        "survivors": "none, 1 at both levels, caught by run resets",
        "unit": "align_buffer",
        "modules": [
            ("align_buffer", "rtl/align_buffer.sv", [(r"if \(push\) begin", "if (1'b1) begin")]),
        ],
    },
    "align_selected_inverted": {
        "survivors": "none, 24 at both levels, caught by run registers at eight lanes and run resets at six",
        "unit": "align_buffer",
        "modules": [
            ("align_buffer", "rtl/align_buffer.sv",
             [(r"assign selected_now = read_start \? read_select : selected;",
               "assign selected_now = read_start ? read_select : ~selected;")]),
        ],
    },
    "replica_frame_unread": {
        "survivors": "none, 6 of jerez_chn and 5 of jerez_chn_l6, caught by run stalls",
        "unit": "corr_lane",
        "modules": [
            ("corr_lane", "rtl/corr_lane.sv",
             [(r"assign memory_enable = access_active \| read_enable;",
               "assign memory_enable = access_active | 1'b0;")]),
        ],
    },
    "table_grant_inverted": {
        "survivors": "none, 94 of jerez_chn (caught by run registers) and 95 of jerez_chn_l6 (run resets)",
        "unit": "eq_table",
        "modules": [
            ("eq_table", "rtl/eq_table.sv",
             [(r"assign memory_write = ring_grant & tab_write;",
               "assign memory_write = ~ring_grant & tab_write;")]),
        ],
    },
    "refused_data_kept": {
        "survivors": "none, 93 of jerez_chn and 94 of jerez_chn_l6, caught by run registers",
        "unit": "cfg_regs",
        "modules": [
            ("cfg_regs", "rtl/cfg_regs.sv",
             [(r"access_done & access_reads & ~access_refused\)",
               "access_done & access_reads & access_refused)")]),
        ],
    },
}


# Per unit: its miter, and the macro ports of each copy with data and address widths
UNITS = {
    "align_buffer": ("align_miter", [("u_memory.u_macro", "A", 32, 9), ("u_memory.u_macro", "B", 32, 9)]),
    "corr_lane": ("lane_miter", [("u_replica.u_macro", "A", 32, 8)]),
    "eq_table": ("table_miter", [("u_table.u_macro", "A", 48, 8)]),
    "cfg_regs": ("regs_miter", []),
}

# Per unit: the module as the first entry of a mutant lists it, with its file
MUTANTS_BY_UNIT = {spec["unit"]: spec["modules"][0] for spec in MUTANTS.values()}

PAIR_PINS = [("CLK", "clk"), ("MEN", "men"), ("WEN", "wen"), ("REN", "ren"), ("ADDR", "addr"),
             ("DIN", "din"), ("BM", "bm"), ("DOUT", "dout")]


def proof_top(unit, root, lanes):
    """The top of a proof: the unit's miter with the macros cut out, and a RAM pair on each port."""
    miter, ports = UNITS[unit]
    source = (root / "tests/formal" / f"{miter}.sv").read_text()
    inputs = re.findall(r"^\s*input\s+logic\s*(\[[^\]]*\])?\s*(\w+)", source, re.M)
    lines = [f"// Proof top for {miter} at {lanes} lanes, written by tests/formal/mutate.py", "module formal_proof ("]
    lines.append(",\n".join(f"  input logic {width} {name}".replace("  ", " ").replace("logic  ", "logic ")
                            for width, name in inputs))
    lines.append(");")
    connections = [f"    .{name} ({name})" for _, name in inputs]
    for index, (path, port, width, address_bits) in enumerate(ports):
        for copy, instance in enumerate(["u_original", "u_mutant"]):
            for pin, signal in PAIR_PINS:
                bits = {"ADDR": address_bits, "DIN": width, "BM": width, "DOUT": width}.get(pin, 1)
                wire = f"pair{index}_{signal}_{copy}"
                lines.append(f"  logic [{bits - 1}:0] {wire};")
                connections.append(f"    .\\{instance}.{path}.{port}_{pin} ({wire})")
    # A miter whose ports follow the lane count takes it as a parameter
    if re.search(r"\bparameter\s+int\s+LANES\b", source):
        lines.append(f"  {miter} #(.LANES ({lanes})) u_miter (")
    else:
        lines.append(f"  {miter} u_miter (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    for index, (path, port, width, address_bits) in enumerate(ports):
        pins = [f"    .{signal}_{copy} (pair{index}_{signal}_{copy})" for copy in (0, 1) for _, signal in PAIR_PINS]
        lines.append(f"  formal_ram_pair #(.WIDTH({width}), .ADDR_BITS({address_bits})) u_pair{index} (")
        lines.append(",\n".join(pins))
        lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def unit_ports(root, name):
    """Port names of the unit's module, in the order of its header."""
    _, file, _ = MUTANTS_BY_UNIT[name]
    text = module_text(root / file, name)
    header = text[:text.index(");")]
    return re.findall(r"^\s*(?:input|output|inout)\s+(?:logic\s*)?(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)", header, re.M)


def check_miter(unit, root):
    """Every port of the unit must be connected on both copies in its miter.

    The RTL reader leaves a port that a miter omits undriven, and the proof then gives
    each copy its own free value there, so a port added to the unit must reach its miter.
    """
    miter, _ = UNITS[unit]
    source = (root / "tests/formal" / f"{miter}.sv").read_text()
    missing = [port for port in unit_ports(root, unit) if len(re.findall(rf"\.{port}\b", source)) < 2]
    if missing:
        raise MutationError(f"{miter}.sv: ports of {unit} not connected on both copies: {', '.join(missing)}")


def module_text(path, name):
    text = path.read_text()
    match = re.search(rf"^module {name}\b.*?^endmodule\b", text, re.M | re.S)
    if not match:
        raise MutationError(f"{path}: no module {name}")
    return match.group(0)


def mutate(name, root):
    spec = MUTANTS[name]
    renamed = [module for module, _, _ in spec["modules"]]
    output = [f"// Mutant {name} (sign-off survivors {spec['survivors']}), written by tests/formal/mutate.py"]
    for module, file, edits in spec["modules"]:
        where = f"{file} ({name})"
        text = module_text(root / file, module)
        for pattern, replacement in edits:
            if pattern == "drop_reset":
                text = drop_reset(text, replacement, where)
            elif isinstance(pattern, tuple):
                register, condition = pattern
                text = edit_register(text, register, condition, replacement, where)
            else:
                text = replace_once(text, pattern, replacement, where)
        text = replace_once(text, rf"^module {module}\b", f"module {module}_mutant", where)
        for child in renamed:
            if child != module:
                text, count = re.subn(rf"^(\s*){child}(\s)", rf"\1{child}_mutant\2", text, flags=re.M)
                if renamed.index(child) == renamed.index(module) + 1 and count != 1:
                    raise MutationError(f"{where}: {count} instances of {child}, expected one")
        output.append(text)
    return "\n\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[2])
    parser.add_argument("--lanes", type=int, required=True, help="LANES of the level")
    parser.add_argument("--define", action="append", default=[], help="RTL define of the level")
    parser.add_argument("-o", "--output", type=Path, required=True,
                        help="folder for mutant.sv, proof.sv and level.f")
    arguments = parser.parse_args()
    try:
        check_miter(MUTANTS[arguments.mutant]["unit"], arguments.root)
        text = mutate(arguments.mutant, arguments.root)
        top = proof_top(MUTANTS[arguments.mutant]["unit"], arguments.root, arguments.lanes)
    except MutationError as error:
        print(f"mutate: {error}", file=sys.stderr)
        return 1
    # The RTL reader sets LANES on every top module that declares it, which is the unit and
    # its mutant, as the level's top sets it on their instances
    options = [f"-G LANES={arguments.lanes}"] + [f"-D {name}" for name in arguments.define]
    arguments.output.mkdir(parents=True, exist_ok=True)
    (arguments.output / "mutant.sv").write_text(text)
    (arguments.output / "proof.sv").write_text(top)
    (arguments.output / "level.f").write_text("\n".join(options) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
