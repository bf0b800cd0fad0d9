# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
"""Hand-written mutants of a change, each applied to a fresh copy of the patched copy and run against the test that must kill it."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("copy", help="the patched copy, as the project root names it")
parser.add_argument("mutants", help="folder with kills.tsv and one NAME.patch for each mutant")
parser.add_argument("work", help="folder for the mutated copies and their logs")
parser.add_argument("--level", required=True, help="level, which names the copy's case folder")
parser.add_argument("--lanes", required=True, help="LANES of the level, for the unit tests")
parser.add_argument("--defines", default="", help="the level's RTL defines, separated by spaces")
parser.add_argument("--time-limit", type=int, default=900, help="seconds for one test of one mutant")
options = parser.parse_args()

copy = pathlib.Path(options.copy)
mutants = pathlib.Path(options.mutants)
work = pathlib.Path(options.work).resolve()
defines = options.defines.split()
kit = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
models = ["sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v"] + [
    f"sg13g2_sram/verilog/{model}.v" for model in (
        "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist",
        "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")]


def stop(message):
    print(f"mutants: FAIL, {message}")
    sys.exit(1)


# Kill table: mutant, test, expected failure message (a regular expression)
table = mutants / "kills.tsv"
if not table.is_file():
    stop(f"no kill table {table}")
rows = []
for number, line in enumerate(table.read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 3 or not all(fields):
        stop(f"{table} line {number} does not hold a mutant, a test and a message, separated by tabs")
    name, test, pattern = fields
    if not re.fullmatch(r"(unit|bench) [A-Za-z0-9_]+", test):
        stop(f"{table} line {number}: test '{test}' is neither 'unit NAME' nor 'bench NAME'")
    rows.append((name, test, pattern))
names = [row[0] for row in rows]
patches = sorted(path.stem for path in mutants.glob("*.patch"))
if not rows:
    stop(f"{table} lists no mutant")
if len(set(names)) != len(names):
    stop(f"{table} lists a mutant twice")
if sorted(names) != patches:
    stop(f"the patches ({' '.join(sorted(set(patches) - set(names))) or 'none'} unlisted) and the table "
         f"({' '.join(sorted(set(names) - set(patches))) or 'none'} without a patch) do not match")


def fresh_copy(name):
    """A copy of the patched copy whose file list names its own sources."""
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    source = folder / "src"
    shutil.copytree(copy, source, ignore=shutil.ignore_patterns("__pycache__"))
    listing = source / "rtl" / "files.f"
    text = listing.read_text()
    if str(copy) not in text:
        stop(f"{copy}/rtl/files.f does not name the copy's sources")
    listing.write_text(text.replace(str(copy), str(source)))
    return folder, source


def run(command, log, cwd=None):
    """Exit code of a command, or None when it ran out of time."""
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=options.time_limit).returncode
        except subprocess.TimeoutExpired:
            return None


def unit_test(folder, source, unit):
    log = folder / f"unit_{unit}.log"
    code = run(["make", "-s", "-C", str(source / "tests" / "unit" / unit), "run", f"BUILD={folder / 'unit'}",
                f"LANES={options.lanes}", f"DEFINES={options.defines}"], log)
    return code, log


def bench_test(folder, source, case):
    build = folder / "bench"
    build.mkdir()
    listing = [f"+define+{define}" for define in defines] + [str(kit / model) for model in models]
    listing += [f"-f {source / 'rtl' / 'files.f'}", f"+incdir+{source / 'tb'}", str(source / "tb" / "jerez_chn_tb.sv")]
    (build / "bench.f").write_text("\n".join(listing) + "\n")
    code = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4", "--top-module", "jerez_chn_tb",
                "-Mdir", str(build / "verilator"), "-f", str(build / "bench.f")], build / "build.log")
    if code != 0:
        return "build", build / "build.log"
    log = folder / f"bench_{case}.log"
    code = run([str(build / "verilator" / "Vjerez_chn_tb"), f"+cases={source / 'tests' / 'cases' / options.level}",
                f"+test={case}", "+period_ns=8"], log)
    if code is None:
        return None, log
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not any(
        "BENCH FAIL" in line or "%Error" in line for line in lines)
    return (0 if passed else 1), log


# Each mutant on its own copy
killed = 0
for name, test, pattern in rows:
    start = time.time()
    folder, source = fresh_copy(name)
    applied = subprocess.run(["patch", "-p1", "--fuzz=0", "--forward", "--no-backup-if-mismatch", "-d", str(source),
                              "-i", str((mutants / f"{name}.patch").resolve())], capture_output=True, text=True)
    (folder / "patch.log").write_text(applied.stdout + applied.stderr)
    if applied.returncode != 0:
        print(f"NOT APPLIED  {name}: its patch does not apply to {copy}, see {folder / 'patch.log'}")
        continue
    kind, target = test.split()
    code, log = unit_test(folder, source, target) if kind == "unit" else bench_test(folder, source, target)
    seconds = time.time() - start
    if code == "build":
        print(f"NO BUILD     {name}: the testbench did not build, see {log}")
        continue
    if code is None:
        print(f"TIMED OUT    {name}: {test} ran past {options.time_limit} s, see {log}")
        continue
    if code == 0:
        print(f"SURVIVED     {name}: {test} passed ({seconds:.0f} s), see {log}")
        continue
    found = next((line for line in log.read_text(errors="replace").splitlines() if re.search(pattern, line)), None)
    if found is None:
        print(f"WRONG FAIL   {name}: {test} failed, but not on '{pattern}', see {log}")
        continue
    killed += 1
    print(f"KILLED       {name} by {test} ({seconds:.0f} s): {found.strip()}")

verdict = "PASS" if killed == len(rows) else "FAIL"
print(f"mutants: {verdict}, {killed} of {len(rows)} killed on {options.level}")
sys.exit(0 if verdict == "PASS" else 1)
