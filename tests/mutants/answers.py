#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

RTL = Path("rtl")
CUT_CLOCK_GATE = Path("tests/mutants/clock_gate_cut.v")
CAPTURE_JOB = Path("tests/mutants/dmod_capture.sby")
SHARED = [RTL / "dmod_pkg.sv", RTL / "dmod_clock_gate.sv"]
TILE_UNITS = [RTL / name for name in ("dmod_seg_unit.sv", "dmod_accum_row.sv", "dmod_coverage.sv",
                                      "dmod_dose_map.sv", "dmod_prox_iter.sv", "dmod_tile_out.sv")]
TILE_GATED_CLOCKS = 7
TOOL_SECONDS = 900
SAT_PASS = "SAT proof finished - no model found: SUCCESS!"
SAT_FAIL = "SAT proof finished - model found: FAIL!"


class Result:
    def __init__(self, ok, seconds, note):
        self.ok = ok
        self.seconds = seconds
        self.note = note


def mutated_copy(source, target, old, new, count):
    text = source.read_text()
    found = text.count(old)
    if found != count:
        raise RuntimeError(f"{source}: '{old}' found {found} times, expected {count}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(old, new))
    return target


def run(command, log):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TOOL_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - start


# CUT-FLOP COMPARISON
# Every flop becomes an input for its state and an output for its next state. The miter shares
# the inputs, so each SAT call compares every next state, gated clock and output of the two designs
# over all states and inputs that its -set options leave free.
def cut_design(name, top, files, gated_clocks):
    return "\n".join([
        f"read_slang --top {top} {' '.join(str(path) for path in files)}",
        "proc",
        "flatten",
        "opt_clean -purge",
        f"select -assert-count {gated_clocks} w:*gclk",
        "expose w:*gclk",
        "expose -evert-dff",
        "opt_clean",
        "select -assert-none t:$*ff* t:$*latch*",
        f"rename {top} {name}",
        f"design -stash {name}",
    ])


def compare(conditions):
    lines = [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "opt -fast miter",
    ]
    lines += [f"sat -verify -prove-asserts {condition} miter" for condition in conditions]
    return "\n".join(lines)


def yosys(script, folder, name, expected):
    path = folder / f"{name}.ys"
    path.write_text(script + "\n")
    log = folder / f"{name}.log"
    status, seconds = run(["yosys", "-q", "-l", str(log), str(path)], folder / f"{name}.out")
    text = log.read_text() if log.exists() else ""
    proved = text.count(SAT_PASS)
    failed = text.count(SAT_FAIL)
    if expected == "pass":
        ok = status == 0 and failed == 0 and proved == script.count("sat -verify")
    else:
        ok = status not in (0, "timeout") and failed == 1
    return Result(ok, seconds, f"{proved} SAT calls proved, {failed} failed, exit {status}")


def sby(folder, task, expected):
    log = folder / f"{task}.log"
    status, seconds = run(["sby", "-f", "-d", str(folder / task), str(CAPTURE_JOB), task], log)
    text = log.read_text()
    step = re.search(r"(failed assertion|reached cover statement) .* step (\d+)", text)
    note = f"exit {status}" + (f", {step.group(1)} at step {step.group(2)}" if step else "")
    if expected == "pass":
        ok = status == 0 and "DONE (PASS" in text
    else:
        ok = "DONE (FAIL" in text and "failed assertion" in text
    return Result(ok, seconds, note)


def seg_first(folder):
    old = "(4'(k) >= in_first)"
    mutant = mutated_copy(RTL / "dmod_seg_unit.sv", folder / "mutant/dmod_seg_unit.sv", old,
                          "(4'(k) >= (k == 1 ? {in_first[3:1], 1'b0} : in_first))", 1)
    control = mutated_copy(RTL / "dmod_seg_unit.sv", folder / "control/dmod_seg_unit.sv", old,
                           "(4'(k) >= (k == 1 ? {in_first[3:2], 1'b0, in_first[0]} : in_first))", 1)
    gold = cut_design("gold", "dmod_seg_unit", SHARED + [RTL / "dmod_seg_unit.sv", CUT_CLOCK_GATE], 1)
    proof = yosys("\n".join([
        gold,
        cut_design("gate", "dmod_seg_unit", SHARED + [mutant, CUT_CLOCK_GATE], 1),
        compare([""]),
    ]), folder, "proof", "pass")
    check = yosys("\n".join([
        gold,
        cut_design("gate", "dmod_seg_unit", SHARED + [control, CUT_CLOCK_GATE], 1),
        compare([""]),
    ]), folder, "control", "fail")
    return proof, "in_first[1] cleared instead", check


def tile_strip(folder):
    # The mutant's flop holds bits 2 and 1 of the strip number, which synthesis merged.
    mutant = mutated_copy(RTL / "dmod_tile.sv", folder / "mutant/dmod_tile.sv", ".tile_index(strip)",
                          ".tile_index(strip | 3'b110)", 2)
    top = (RTL / "dmod_top.sv").read_text()
    if not re.search(r"dmod_tile u_tile_6 \(\s*\.clk_core\(clk_core\),\s*\.rst_n\([^)]*\),\s*"
                     r"\.tile_index\(3'd6\)", top):
        raise RuntimeError("dmod_top.sv: u_tile_6 does not take clk_core and tile_index 3'd6")

    gold_files = SHARED + [RTL / "dmod_tile.sv"] + TILE_UNITS + [CUT_CLOCK_GATE]
    gate_files = SHARED + [mutant] + TILE_UNITS + [CUT_CLOCK_GATE]
    designs = "\n".join([
        cut_design("gold", "dmod_tile", gold_files, TILE_GATED_CLOCKS),
        cut_design("gate", "dmod_tile", gate_files, TILE_GATED_CLOCKS),
    ])

    # The strip flop is a plain flop on the free clock whose next state is 6, so it holds 6 from the
    # first edge on. The zero start before that edge has no valid segment and no calibration write.
    proof = yosys("\n".join([
        f"read_slang --top dmod_tile {' '.join(str(path) for path in gold_files)}",
        "proc",
        "flatten",
        "opt_clean",
        "select -assert-count 1 w:strip %ci1:+[Q] t:$dff %i %ci1:+[CLK] w:clk_core %i",
        "design -reset",
        designs,
        "design -copy-from gold -as gold gold",
        "sat -verify -set tile_index 6 -prove strip.d 6 gold",
        "design -reset",
        compare([
            "-set in_tile_index 6 -set in_strip.q 6",
            "-set in_tile_index 6 -set in_u_seg_unit.in_valid.q 0 -set in_u_dose_map.write_q.q 0",
        ]),
    ]), folder, "proof", "pass")
    check = yosys("\n".join([designs, compare(["-set in_tile_index 1 -set in_strip.q 1"])]),
                  folder, "control", "fail")
    return proof, "the same read in tile 1", check


def prox_capture(folder):
    proof = sby(folder, "contract", "pass")
    free = sby(folder, "free_row_ends", "fail")
    full_row = sby(folder, "full_row", "pass")
    check = Result(free.ok and full_row.ok, free.seconds + full_row.seconds,
                   f"{free.note}; a full row under the spacing: {full_row.note}")
    return proof, "row ends left free", check


MUTANTS = {
    "seg_first": ("rtl/dmod_seg_unit.sv:99 u_seg_unit.in_first[0] stuck at 0 in crossing 1", seg_first),
    "prox_capture": ("rtl/dmod_prox_iter.sv:159 u_prox_1.pixel_valid stuck at 1 in capture", prox_capture),
    "tile_strip": ("rtl/dmod_tile.sv:46 u_tile_6.strip[1] stuck at 1", tile_strip),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("mutants", nargs="*", default=list(MUTANTS))
    args = parser.parse_args()
    for key in args.mutants:
        if key not in MUTANTS:
            parser.error(f"unknown mutant {key}; known: {', '.join(MUTANTS)}")

    passed = failed = 0
    for key in args.mutants:
        title, answer = MUTANTS[key]
        folder = Path(args.out) / key
        folder.mkdir(parents=True, exist_ok=True)
        try:
            proof, control, check = answer(folder)
        except (RuntimeError, OSError) as error:
            print(f"{title}: not checked, {error}")
            failed += 1
            continue
        ok = proof.ok and check.ok
        print(f"{title}: {'equivalent' if ok else 'NOT SHOWN'}, "
              f"proof {'passes' if proof.ok else 'FAILS'} ({proof.note}, {proof.seconds:.0f} s), "
              f"control {control} {'fails as it must' if check.ok else 'DOES NOT FAIL'} "
              f"({check.note}, {check.seconds:.0f} s), logs in {folder}")
        passed += ok
        failed += not ok
    print(f"mutant answers: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
