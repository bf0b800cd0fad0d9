"""Cell models, simulator runs and verdict lines shared by the scan shift and reset checks."""

import pathlib
import re
import shlex
import subprocess


def kit_models(kit_setup):
    """Verilog models of the standard cells and of the macros that the kit set-up names."""
    if not pathlib.Path(kit_setup).exists():
        raise SystemExit(f"no kit set-up {kit_setup}")
    text = pathlib.Path(kit_setup).read_text()
    root = re.search(r"^set KIT_ROOT (\S+)", text, re.MULTILINE)
    macros = re.search(r"^set MACROS \{([^}]*)\}", text, re.MULTILINE)
    if not root or not macros:
        raise SystemExit(f"{kit_setup}: no KIT_ROOT or MACROS")
    references = pathlib.Path(root.group(1)) / "libs.ref"

    # Primitives ahead of the cells that use them
    cells = sorted((references / "sg13g2_stdcell" / "verilog").glob("*.v"), key=lambda path: "udp" not in path.name)
    if len(cells) < 2:
        raise SystemExit(f"{references}: no standard cell models")

    # Each macro model with the behavioral core that it instantiates
    memories = references / "sg13g2_sram" / "verilog"
    defined = {}
    for path in sorted(memories.glob("*.v")):
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.MULTILINE):
            defined.setdefault(name, path)
    models = []
    for macro in macros.group(1).split():
        if macro not in defined:
            raise SystemExit(f"{memories}: no model of {macro}")
        text = defined[macro].read_text(errors="replace")
        for name in [macro] + sorted(set(re.findall(r"^\s*(\w+)\s*#?\s*\(", text, re.MULTILINE)) & set(defined)):
            if defined[name] not in models:
                models.append(defined[name])
    return [str(path) for path in cells + models]


def simulate(template, top, files, plusargs, log, time_limit):
    """Run the simulator on a file list. Returns the exit code, or None after a time-out."""
    if "{top}" not in template or "{files}" not in template:
        raise SystemExit(f"simulator command '{template}' lacks {{top}} or {{files}}")
    command = [word.format(top=top, files=files) for word in shlex.split(template)] + plusargs
    with open(log, "w") as output:
        output.write("# " + shlex.join(command) + "\n")
        output.flush()
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=time_limit).returncode
        except subprocess.TimeoutExpired:
            return None


def bench_verdict(log, word):
    """The testbench's own verdict, PASS or FAIL with its line, or None when it printed none."""
    lines = [line.strip() for line in open(log, errors="replace") if line.startswith(word)]
    if len(lines) != 1:
        return None, f"{len(lines)} verdict lines"
    status = lines[0][len(word):].split(":")[0].strip()
    return status if status in ("PASS", "FAIL") else None, lines[0]
