# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
"""Copy a flat netlist with each cloned register folded back: the clone's loads return to the
register's output and the clone goes."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("clones", help="lines of 'clone register', as the change stage writes them")
parser.add_argument("output")
options = parser.parse_args()

text = open(options.netlist).read()


def instance(name):
    """The span of an instance and its pins, by the database's name of it."""
    plain = name.replace("\\", "")
    escaped = re.escape(plain) if re.fullmatch(r"[A-Za-z_]\w*", plain) else r"\\" + re.escape(plain) + " "
    match = re.search(rf"^\s*\w+\s+{escaped}\s*\((.*?)\);\n", text, re.M | re.S)
    if not match:
        sys.exit(f"fold_clones: {options.netlist} has no instance {plain}")
    pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)", match.group(1)))
    return match, pins


pairs = [line.split() for line in open(options.clones) if line.strip() and not line.startswith("#")]
if any(len(pair) != 2 for pair in pairs):
    sys.exit(f"fold_clones: {options.clones} holds a line that is not 'clone register'")
for clone, register in pairs:
    clone_match, clone_pins = instance(clone)
    register_match, register_pins = instance(register)
    if "Q" not in clone_pins or "Q" not in register_pins:
        sys.exit(f"fold_clones: {clone} or {register} has no output net")
    if clone_pins.get("D") != register_pins.get("D"):
        sys.exit(f"fold_clones: {clone} takes {clone_pins.get('D')} and {register} {register_pins.get('D')}")
    text = text[:clone_match.start()] + "\n" + text[clone_match.end():]
    clone_net = re.escape(clone_pins["Q"].strip())
    text, count = re.subn(rf"\(\s*{clone_net}\s*\)", "(" + register_pins["Q"] + ")", text)
    print(f"fold_clones: {count} loads of {clone} moved to the output of {register.replace(chr(92), '')}")
open(options.output, "w").write(text)
print(f"fold_clones: {len(pairs)} clones folded into {options.output}")
