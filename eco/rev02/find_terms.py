# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
"""Search of a level's signed-off netlist for the nets that revision 0x02 takes, and the gates
that it adds from the spares.

Each net is found by its function, not its name: the cones of the four status counters, of bit 16
of the read data register and of the root clock gates are simulated on biased vectors with the
cells' Liberty functions, and every net of a cone is compared with the term that the change needs.
The equivalence of the changed layout with the patched RTL is the proof; this search only finds.
"""

import argparse
import collections
import random
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("netlist", help="the base netlist after the ECO stage")
parser.add_argument("liberty", help="the standard-cell Liberty file whose functions are used")
parser.add_argument("plan", help="the change's gate list to write")
parser.add_argument("--vectors", type=int, default=8192)
parser.add_argument("--seed", type=int, default=2)
options = parser.parse_args()

VECTORS = options.vectors
MASK = (1 << VECTORS) - 1
random.seed(options.seed)


def fail(message):
    sys.exit(f"find_terms: {message}")


# Cell functions
def liberty_functions(path):
    text = open(path).read()
    cells = {}
    starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        outputs = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            if function:
                outputs[pin.group(1)] = python_expression(function.group(1))
        cells[match.group(1)] = outputs
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", r"pins['\1']", expression)
    expression = re.sub(r"([\])])\s+(pins\[|\()", r"\1 & \2", expression)
    return compile(expression, function, "eval")


FUNCTIONS = liberty_functions(options.liberty)

# Netlist
instances = {}
text = open(options.netlist).read()
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, body = match.groups()
    pins = {pin.group(1): pin.group(2).strip() for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)}
    instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\").strip() for pin, net in pins.items()})
if not instances:
    fail(f"no cells read from {options.netlist}")

driver = {}
loads = collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    outputs = FUNCTIONS.get(cell, {})
    for pin, net in pins.items():
        if pin in outputs or pin in ("Q", "GCLK") or pin.startswith(("A_DOUT", "B_DOUT")):
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def sequential(cell):
    return cell.startswith(("sg13g2_sdf", "sg13g2_slgcp", "sg13g2_dll", "RM_"))


def register(pattern):
    found = [name for name, (cell, pins) in instances.items() if cell.startswith("sg13g2_sdf") and re.fullmatch(pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}, not one")
    return found[0]


def cone(nets):
    order, seen, leaves = [], set(), set()
    stack = [(net, False) for net in reversed(nets)]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            order.append(driver[net][0])
            continue
        if net in seen:
            continue
        seen.add(net)
        if net not in driver or sequential(instances[driver[net][0]][0]):
            leaves.add(net)
            continue
        stack.append((net, True))
        cell, pins = instances[driver[net][0]]
        for pin, source in pins.items():
            if pin not in FUNCTIONS[cell]:
                stack.append((source, False))
    return order, leaves


def simulate(order, values, cut=()):
    """Values of every net of a cone; a pin in cut reads the net named beside it instead."""
    cut = dict(cut)
    nets = dict(values)
    for name in order:
        cell, pins = instances[name]
        inputs = {pin: nets[cut.get((name, pin), net)] for pin, net in pins.items() if pin not in FUNCTIONS[cell]}
        for pin, expression in FUNCTIONS[cell].items():
            if pin in pins:
                nets[pins[pin]] = eval(expression, {"pins": inputs}) & MASK
    return nets


def word(values, bit):
    return sum(((value >> bit) & 1) << index for index, value in enumerate(values))


# The Liberty fanout limit of 8 binds every net that the change gives a new load
FANOUT_LIMIT = 8
added_loads = collections.Counter()


def room(net):
    return net.startswith("new:") or len(loads[net]) + added_loads[net] < FANOUT_LIMIT


def with_room(nets, role):
    fitting = [net for net in nets if room(net)]
    if not fitting:
        fail(f"no net for {role} has a free slot under the fanout limit: "
             + " ".join(f"{net} ({len(loads[net]) + added_loads[net]})" for net in nets))
    return sorted(fitting, key=lambda net: len(loads[net]) + added_loads[net])[0]


def literals_equal(nets, target, care, exclude=()):
    found = []
    for net, value in sorted(nets.items()):
        if net in exclude or net.startswith("1'b"):
            continue
        if (value ^ target) & care == 0:
            found.append((net, 1))
        elif (value ^ ~target) & care & MASK == 0:
            found.append((net, 0))
    return found


def conjunction(nets, target, care, exclude=()):
    """The fewest literals (net, polarity) whose AND equals target wherever care is set."""
    candidates = []
    for net, value in sorted(nets.items()):
        if net in exclude or net.startswith("1'b") or not room(net):
            continue
        for polarity in (1, 0):
            literal = value if polarity else ~value & MASK
            if target & care & ~literal == 0 and literal & care != care:
                candidates.append((net, polarity, literal))
    for size in (1, 2, 3):
        best = None
        for chosen in combinations(candidates, size):
            value = MASK
            for _, _, literal in chosen:
                value &= literal
            if (value ^ target) & care == 0:
                score = sum(1 for _, polarity, _ in chosen if not polarity)
                if best is None or score < best[0]:
                    best = (score, [(net, polarity) for net, polarity, _ in chosen])
        if best:
            return best[1]
    return None


def combinations(items, size):
    if size == 1:
        for item in items:
            yield (item,)
        return
    for index, item in enumerate(items):
        for rest in combinations(items[index + 1:], size - 1):
            yield (item,) + rest


# Command fields of the ring node and the request edge, which every write decode uses
def leaf_of(leaves, pattern):
    for net in leaves:
        if net in driver and re.fullmatch(pattern, driver[net][0]):
            return net
    return None


def command_values(leaves, address_of_vector, clearing, values):
    sync = leaf_of(leaves, r"u_regs\.u_req_sync\.q\$\w+")
    last = leaf_of(leaves, r"u_regs\.req_last\$\w+")
    op = [leaf_of(leaves, rf"u_ring\.cmd_op\[{bit}\]\$\w+") for bit in range(2)]
    address = [leaf_of(leaves, rf"u_ring\.cmd_addr\[{bit}\]\$\w+") for bit in range(8)]
    if None in [sync, last] + op + address:
        fail("a counter's cone lacks the request synchronizer, the last request or a command field")
    request = [random.getrandbits(1) for _ in range(VECTORS)]
    values[sync] = word(request, 0)
    values[last] = word([request[k] ^ (1 if clearing[k] else random.getrandbits(1)) for k in range(VECTORS)], 0)
    values[op[0]] = word([0 if clearing[k] else random.getrandbits(1) for k in range(VECTORS)], 0)
    values[op[1]] = word([1 if clearing[k] else random.getrandbits(1) for k in range(VECTORS)], 0)
    for bit in range(8):
        values[address[bit]] = word([address_of_vector[k] for k in range(VECTORS)], bit)
    return sync, last, op, address


plan = []
record = []


def note(text):
    record.append(text)
    print(f"find_terms: {text}")


def gate(kind, output, **pins):
    for net in pins.values():
        if not net.startswith("new:"):
            if not room(net):
                fail(f"{net} has no free slot under the fanout limit for {output}")
            added_loads[net] += 1
    plan.append(["gate", kind, output] + [f"{pin}={net}" for pin, net in pins.items()])
    return output


def positive_and(literals, name):
    """A net that is the AND of literals: NOR2 for two inverted ones, INV for one, AND2 for the rest."""
    positives = [net for net, polarity in literals if polarity]
    negatives = [net for net, polarity in literals if not polarity]
    while len(negatives) >= 2:
        positives.append(gate("nor", f"new:{name}_nor{len(positives)}", A=negatives.pop(0), B=negatives.pop(0)))
    if negatives:
        positives.append(gate("inv", f"new:{name}_inv", A=negatives.pop()))
    while len(positives) > 1:
        positives = [gate("and", f"new:{name}_and{len(positives)}", A=positives[0], B=positives[1])] + positives[2:]
    return positives[0]


def positive(literal, name):
    net, polarity = literal
    if polarity:
        return net
    return gate("inv", f"new:{name}", A=net)


# Status counters
COUNTERS = [("gap", "gap_count", 0x04), ("late", "late_count", 0x05), ("drop", "drop_count", 0x06), ("refuse", "refuse_count", 0x07)]
flags = {}

for short, name, address in COUNTERS:
    flops = [register(rf"u_regs\.{name}\[{bit}\]\$\w+") for bit in range(16)]
    count_nets = [instances[flop][1]["Q"] for flop in flops]
    data_nets = [instances[flop][1]["D"] for flop in flops]
    order, leaves = cone(data_nets)

    # Clock of the counter: a fine gate above its leaves, if synthesis gave it one
    gated = set()
    for flop in flops:
        net = instances[flop][1]["CLK"]
        for _ in range(32):
            if net not in driver:
                break
            cell, pins = instances[driver[net][0]]
            if cell.startswith("sg13g2_slgcp"):
                gated.add(driver[net][0])
                break
            net = pins.get("A", "")
    note(f"{name}: {len(order)} gates in the cone of its 16 data inputs, "
         + (f"clock gates {' '.join(sorted(gated))}" if gated else "no fine clock gate above its flops"))

    # Vectors: counts at and near 65535, one write in four to the counter's own address
    counts = []
    for _ in range(VECTORS):
        draw = random.random()
        if draw < 0.3:
            counts.append(0xFFFF)
        elif draw < 0.7:
            counts.append(0xFFFF & ~(1 << random.randrange(16)))
        elif draw < 0.8:
            counts.append(0xFFFF & ~(1 << random.randrange(16)) & ~(1 << random.randrange(16)))
        else:
            counts.append(random.getrandbits(16))
    clearing = [random.random() < 0.25 for _ in range(VECTORS)]
    addresses = [address if clearing[k] else (address ^ (1 << random.randrange(8)) if random.random() < 0.5 else random.getrandbits(8))
                 for k in range(VECTORS)]
    values = {leaf: random.getrandbits(VECTORS) for leaf in leaves}
    for leaf in leaves:
        if leaf.startswith("1'b"):
            values[leaf] = MASK if leaf == "1'b1" else 0
    sync, last, op, address_nets = command_values(leaves, addresses, clearing, values)
    writes = (values[sync] ^ values[last]) & ~values[op[0]] & values[op[1]] & MASK
    clearing = [bool((writes >> k) & 1) and addresses[k] == address for k in range(VECTORS)]
    for bit in range(16):
        values[count_nets[bit]] = word(counts, bit)

    # The increment of each vector, seen from a count far from 65535
    small = [random.getrandbits(12) + 1 for _ in range(VECTORS)]
    shifted = dict(values)
    for bit in range(16):
        shifted[count_nets[bit]] = word(small, bit)
    probe = simulate(order, shifted)
    next_small = [sum(((probe[data_nets[bit]] >> k) & 1) << bit for bit in range(16)) for k in range(VECTORS)]
    clear = [next_small[k] == 0 for k in range(VECTORS)]
    increment = [0 if clear[k] else next_small[k] - small[k] for k in range(VECTORS)]
    if any(value < 0 or value > 3 for value in increment):
        fail(f"{name}: an increment outside 0 to 3")
    if [bool(c) for c in clear] != clearing:
        fail(f"{name}: the counter does not clear exactly on a write to 0x{address:02X}")

    clear_word = word([int(c) for c in clear], 0)
    care = MASK & ~clear_word
    nets = simulate(order, values)

    # The gap increment counts only while a root gate is open: every functional load of its
    # source inside the cone reads the new increment instead
    exclude = set()
    cut = {}
    if short == "gap":
        increment_word = word([int(value > 0) for value in increment], 0)
        sources = [leaf for leaf in sorted(leaves) if (values[leaf] ^ increment_word) & care == 0 or (values[leaf] ^ ~increment_word) & care & MASK == 0]
        if len(sources) != 1:
            fail(f"gap_count: {len(sources)} register outputs equal the gap increment, not one")
        source = sources[0]
        polarity = 1 if (values[source] ^ increment_word) & care == 0 else 0
        uses = [(inst, pin) for inst, pin in loads[source] if inst in order]
        if not uses:
            fail("gap_count: the increment's source feeds no gate of the counter")
        note(f"gap increment: {'' if polarity else 'inverse of '}{source} ({driver[source][0]}), "
             f"used by {' '.join(f'{inst}/{pin}' for inst, pin in uses)}")
        enables = []
        for band in range(3):
            cells = [inst for inst, (cell, pins) in instances.items() if inst == f"u_band_gate{band}.u_cell"]
            if len(cells) != 1:
                fail(f"no root clock gate u_band_gate{band}.u_cell")
            enables.append(instances[cells[0]][1]["GATE"])
        note(f"root-gate enables: {' '.join(enables)}")
        any_open = gate("or", "new:gap_root_any", A=gate("or", "new:gap_root_any01", A=enables[0], B=enables[1]), B=enables[2])
        if polarity:
            gated_increment = gate("and", "new:gap_increment", A=source, B=any_open)
        else:
            gated_increment = gate("or", "new:gap_increment", A=source, B=gate("inv", "new:gap_root_none", A=any_open))
        for inst, pin in uses:
            plan.append(["move", f"{inst}/{pin}", gated_increment])

        # From here the cone reads a new increment, free on every vector
        new_increment = [random.getrandbits(1) for _ in range(VECTORS)]
        values["new:gap_increment"] = word(new_increment, 0) if polarity else ~word(new_increment, 0) & MASK
        cut = {use: "new:gap_increment" for use in uses}
        nets = simulate(order, values, cut)
        increment = [0 if clear[k] else new_increment[k] for k in range(VECTORS)]
        exclude = {source, "new:gap_increment"}
        next_value = [sum(((nets[data_nets[bit]] >> k) & 1) << bit for bit in range(16)) for k in range(VECTORS)]
        wrong = sum(1 for k in range(VECTORS) if next_value[k] != (0 if clear[k] else min(counts[k] + increment[k], 0xFFFF)))
        if wrong:
            fail(f"gap_count: {wrong} vectors count otherwise than the new increment says")
        note("gap_count: with the new increment on those pins the counter follows it on every vector")

    # Lost-count term: the carry of the 17-bit sum
    carry = word([0 if clear[k] else int(counts[k] + increment[k] > 0xFFFF) for k in range(VECTORS)], 0)
    terms = conjunction(nets, carry, care, exclude)
    if terms is None:
        fail(f"{name}: no AND of up to three nets of the cone gives the carry")
    single = len(terms) == 1 and terms[0][1] == 1
    note(f"{name} carry: " + (f"kept as {terms[0][0]}" if single else
         "not kept as one net; AND of " + " ".join(("" if p else "~") + n for n, p in terms)))

    clear_literals = literals_equal(nets, clear_word, MASK, exclude)
    clear_nets = [net for net, polarity in clear_literals if polarity]
    if not clear_nets:
        fail(f"{name}: no net of the cone is the clear")
    if any(room(net) for net in clear_nets):
        clear_net = with_room(clear_nets, f"the clear of {name}")
        note(f"{name} clear: {clear_net}")
    else:
        # Every net that is the clear is full, so the clear is rebuilt from its inputs
        parts = conjunction(nets, clear_word, MASK, exclude | set(clear_nets))
        if parts is None:
            fail(f"{name}: the clear's nets are full and no AND of up to three nets with room rebuilds it")
        clear_net = positive_and(parts, f"{short}_clear")
        note(f"{name} clear: {' '.join(clear_nets)} full, rebuilt as the AND of "
             + " ".join(("" if p else "~") + n for n, p in parts))

    # Flag: D = NOR(clear, NOR(flag, carry)), the carry's AND folded into an AOI where it fits
    flag = f"new:{short}_lost"
    positives = [net for net, polarity in terms if polarity]
    negatives = [net for net, polarity in terms if not polarity]
    if len(negatives) == 2:
        positives.append(gate("nor", f"new:{short}_ones", A=negatives[0], B=negatives[1]))
    elif len(negatives) == 1:
        positives.append(gate("inv", f"new:{short}_term", A=negatives[0]))
    elif len(negatives) == 3:
        positives.append(gate("nor", f"new:{short}_ones", A=negatives[0], B=negatives[1]))
        positives.append(gate("inv", f"new:{short}_term", A=negatives[2]))
    while len(positives) > 2:
        positives = [gate("and", f"new:{short}_carry_part{len(positives)}", A=positives[0], B=positives[1])] + positives[2:]
    if len(positives) == 2:
        keep = gate("aoi", f"new:{short}_lost_keep_n", A1=positives[0], A2=positives[1], B1=flag)
    else:
        keep = gate("nor", f"new:{short}_lost_keep_n", A=positives[0], B=flag)
    gate("nor", f"new:{short}_lost_next", A=clear_net, B=keep)
    plan.append(["flop", flag, f"new:{short}_lost_next", name])
    flags[short] = flag

# Bit 16 of the read data register
data16 = register(r"u_regs\.rsp_rdata\[16\]\$\w+")
data_net = instances[data16][1]["D"]
hold_net = instances[data16][1]["Q"]
order, leaves = cone([data_net])
addresses = [random.choice([0, 1, 2, 3, 4, 5, 6, 7, 4, 5, 6, 7, 8, 9, 0x21, 0x22, random.getrandbits(8)]) for _ in range(VECTORS)]
values = {leaf: random.getrandbits(VECTORS) for leaf in leaves}
for leaf in leaves:
    if leaf.startswith("1'b"):
        values[leaf] = MASK if leaf == "1'b1" else 0
sync, last, op, address_nets = command_values(leaves, addresses, [False] * VECTORS, values)
nets = simulate(order, values)
flipped = dict(values)
flipped[hold_net] = ~values[hold_net] & MASK
nets_flipped = simulate(order, flipped)
is_read = (values[sync] ^ values[last]) & values[op[0]] & ~values[op[1]] & MASK
held = (nets[data_net] ^ nets_flipped[data_net]) & MASK
if held != ~is_read & MASK or (nets[data_net] ^ values[hold_net]) & ~is_read & MASK:
    fail("rsp_rdata[16] does not hold exactly when no read is executed")
read_nets = [net for net, polarity in literals_equal(nets, is_read, MASK) if polarity]
if not read_nets:
    fail("no net of the read data register's cone is the read strobe")
read_net = with_room(read_nets, "the read strobe")
note(f"read data bit 16: register {data16}, data input {data_net}, read strobe {read_net}")

# Decodes of 0x04 to 0x07 from the low read data bits, which select the four counters
decode = {}
for bit in range(16):
    data_bit = instances[register(rf"u_regs\.rsp_rdata\[{bit}\]\$\w+")][1]["D"]
    bit_order, bit_leaves = cone([data_bit])
    bit_values = {leaf: random.getrandbits(VECTORS) for leaf in bit_leaves}
    for leaf in bit_leaves:
        if leaf.startswith("1'b"):
            bit_values[leaf] = MASK if leaf == "1'b1" else 0
    command_values(bit_leaves, addresses, [False] * VECTORS, bit_values)
    bit_nets = simulate(bit_order, bit_values)
    for short, name, address in COUNTERS:
        if short in decode:
            continue
        target = word([int(value == address) for value in addresses], 0)
        found = [net for net, polarity in literals_equal(bit_nets, target, MASK) if polarity]
        found = [net for net in found if room(net)]
        if found:
            decode[short] = sorted(found, key=lambda net: len(loads[net]) + added_loads[net])[0]
    if len(decode) == 4:
        break
if len(decode) != 4:
    fail(f"address decodes found for {sorted(decode)} only")
note("address decodes: " + " ".join(f"0x{address:02X} {decode[short]}" for short, name, address in COUNTERS))

# OR of the four decoded flags in NAND-NAND form, by pairs
pairs = []
for (short, other) in (("gap", "late"), ("drop", "refuse")):
    pairs.append(gate("nand", f"new:lost_read_{short}_{other}",
                      A=gate("nand", f"new:lost_read_{short}_n", A=decode[short], B=flags[short]),
                      B=gate("nand", f"new:lost_read_{other}_n", A=decode[other], B=flags[other])))
selected = gate("or", "new:lost_read", A=pairs[0], B=pairs[1])
loaded = gate("and", "new:lost_read_load", A=read_net, B=selected)
gate("or", "new:rsp_rdata16_next", A=data_net, B=loaded)
plan.append(["move", f"{data16}/D", "new:rsp_rdata16_next"])

# Plan
with open(options.plan, "w") as channel:
    channel.write("# Generated by eco/rev02/find_terms.py from " + options.netlist + "\n")
    for line in record:
        channel.write(f"# {line}\n")
    for row in plan:
        channel.write("\t".join(row) + "\n")
kinds = collections.Counter(row[1] for row in plan if row[0] == "gate")
note(f"{sum(kinds.values())} gates ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}) and {len(flags)} flops")
