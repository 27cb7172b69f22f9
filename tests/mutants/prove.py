#!/usr/bin/env python3
"""Equivalence proofs of mutants that no port shows, a lane rule that one needs, and their failing cases."""
import argparse
import os
import pathlib
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

LINE_UPDATE_FILES = ["rtl/pme_pkg.sv", "rtl/pme_lane_line_update.sv", "rtl/pme_regfile_128x64.sv",
                     "rtl/models/fakeregfile_128x64.sv"]
MERGE_BACK_FILES = ["rtl/pme_pkg.sv", "rtl/pme_lane_merge_back.sv", "rtl/pme_lane_find_first.sv",
                    "rtl/pme_ram_128x64.sv", "rtl/models/fakeram7_128x64.sv"]

LANE_FILES = ["rtl/pme_pkg.sv", "rtl/pme_lane.sv", "rtl/pme_lane_bank.sv", "rtl/pme_lane_find_first.sv",
              "rtl/pme_lane_free_list.sv", "rtl/pme_lane_line_update.sv", "rtl/pme_lane_lock_table.sv",
              "rtl/pme_lane_merge_back.sv", "rtl/pme_lane_r_buffer.sv", "rtl/pme_lane_slot_table.sv",
              "rtl/pme_lane_walker.sv", "rtl/pme_lane_write_out.sv", "rtl/pme_ram_128x64.sv",
              "rtl/pme_regfile_128x64.sv", "rtl/models/fakeregfile_128x64.sv",
              "tests/queue_once/formal_cells.v", "tests/queue_once/queue_once_rule.sv",
              "tests/queue_once/queue_once_tb.sv"]

LINE_UPDATE_WRITE = "= w_init ? 16'b0 : w_field;"
MERGE_BACK_CLEAR = "end else if (tag_read && pick_entry == 7'(e)) begin"

# Each miter proof edits one line of a copy of the module, which then stands
# beside the RTL under the name NAME_mutant. A cone check needs no copy: it
# names one bit of the state table's write data that no output may read and
# one that an output must read, so that a renamed wire cannot pass unseen.
PROOFS = {
    # survivor 3: bit 12 of the second field of the state table's write data
    "line_update": {
        "module": "pme_lane_line_update", "top": "line_update_miter", "files": LINE_UPDATE_FILES,
        "old": LINE_UPDATE_WRITE,
        "new": "= w_init ? 16'b0 : (i == 1 ? w_field ^ 16'h1000 : w_field);",
    },
    "line_update_cone": {"module": "pme_lane_line_update", "files": LINE_UPDATE_FILES, "unread": 28, "read": 19},
    # survivor 15: the lookup term that clears entry 0's pending bit
    "merge_back": {
        "module": "pme_lane_merge_back", "top": "merge_back_miter", "files": MERGE_BACK_FILES,
        "old": MERGE_BACK_CLEAR,
        "new": "end else if ((e == 0 ? !tag_read : tag_read) && pick_entry == 7'(e)) begin",
    },
    # the queueing rule that the merge-back proof keeps at its inputs, on the
    # lane with its helper invariants (depth 0 asks for a proof, any other
    # depth for a trace)
    "queue_once": {"files": LANE_FILES + ["tests/queue_once/queue_once_invariants.sv"], "depth": 0},

    # failing cases: the combining bit of the same field, the survivor's
    # change on entry 5, which an idle queue does not point at, and survivor 15
    # with an entry queued again before its candidate is taken
    "line_update_combining": {
        "module": "pme_lane_line_update", "top": "line_update_miter", "files": LINE_UPDATE_FILES,
        "old": LINE_UPDATE_WRITE,
        "new": "= w_init ? 16'b0 : (i == 1 ? w_field ^ 16'h0008 : w_field);",
    },
    "line_update_cone_combining": {"module": "pme_lane_line_update", "files": LINE_UPDATE_FILES, "unread": 19,
                                   "read": 16},
    "merge_back_entry5": {
        "module": "pme_lane_merge_back", "top": "merge_back_miter", "files": MERGE_BACK_FILES,
        "old": MERGE_BACK_CLEAR,
        "new": "end else if ((e == 5 ? !tag_read : tag_read) && pick_entry == 7'(e)) begin",
    },
    # a fresh entry queued on a line that is still being copied, so the copy
    # write frees it before its merge-back candidate is taken
    "queue_once_copying": {
        "module": "pme_lane_line_update", "files": LANE_FILES, "depth": 48,
        "old": "tag_queue <= field.state == DONE;",
        "new": "tag_queue <= field.state != READY;",
        "parameters": ["SINGLE_SLOT=1"],
    },
    "merge_back_queue_twice": {
        "module": "pme_lane_merge_back", "top": "merge_back_miter", "files": MERGE_BACK_FILES,
        "old": MERGE_BACK_CLEAR,
        "new": "end else if ((e == 0 ? !tag_read : tag_read) && pick_entry == 7'(e)) begin",
        "parameters": ["QUEUE_ONCE=0"],
    },
}

CONE_SCRIPT = """hierarchy -top {module}
proc
flatten
check -assert
memory_map
opt_clean
techmap
opt_expr -mux_undef -mux_bool -fine
opt_clean
splitnets
select -assert-count 1 o:* %ci* w:u_state_table.u_macro.wdata_in[{read}] %i
select -assert-none o:* %ci* w:u_state_table.u_macro.wdata_in[{unread}] %i
"""


# A step that runs too long is stopped with every process it started, since
# the formal tools leave their solvers running otherwise.
def run(command, log, seconds):
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=log.parent, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def write_mutant(proof, folder):
    source = (ROOT / "rtl" / (proof["module"] + ".sv")).read_text()
    header = "module " + proof["module"] + "\n"
    if source.count(header) != 1 or source.count(proof["old"]) != 1:
        sys.exit("prove: the line to change is not found once in " + proof["module"])
    mutant = source.replace(header, "module " + proof["module"] + "_mutant\n")
    mutant = mutant.replace(proof["old"], proof["new"])
    (folder / "mutant.sv").write_text(mutant)


LANE_SCRIPT = """[options]
mode {mode}
{depth}
[engines]
{engine}

[script]
read_verilog -formal {cells}
read_slang --ignore-assertions --blackboxed-module formal_assert --blackboxed-module formal_assume --blackboxed-module fakeram7_128x64 --top queue_once_tb{overrides} {files}
hierarchy -top queue_once_tb
proc
flatten
memory -nomap
memory_map t:$mem_v2 c:*state_table* %d
opt -fast
"""


# The check runs on the lane from its reset with the block's own RTL, or with
# a copy of one module edited for a failing case. A proof is a one-step
# induction over the rule and its helper invariants, on z3 because of the
# 128-bit count among them, and a failing case searches for a trace with
# bounded model checking.
def check_lane(proof, folder, seconds):
    files = [str(ROOT / name) for name in proof["files"]]
    if "old" in proof:
        source = (ROOT / "rtl" / (proof["module"] + ".sv")).read_text()
        if source.count(proof["old"]) != 1:
            sys.exit("prove: the line to change is not found once in " + proof["module"])
        (folder / "copy.sv").write_text(source.replace(proof["old"], proof["new"]))
        files[files.index(str(ROOT / "rtl" / (proof["module"] + ".sv")))] = str(folder / "copy.sv")
    cells = files.pop(files.index(str(ROOT / "tests/queue_once/formal_cells.v")))
    if proof["depth"]:
        settings = {"mode": "bmc", "depth": "depth {}\n".format(proof["depth"]), "engine": "smtbmc yices"}
    else:
        settings = {"mode": "prove", "depth": "depth 1\n", "engine": "smtbmc z3"}
    overrides = "".join(" -G " + parameter for parameter in proof.get("parameters", []))
    (folder / "lane.sby").write_text(LANE_SCRIPT.format(cells=cells, files=" ".join(files), overrides=overrides,
                                                        **settings))

    status = run(["sby", "-f", "lane.sby"], folder / "sby.log", seconds)
    if status is None:
        return "undecided (sby stopped after {} s)".format(seconds)
    text = (folder / "sby.log").read_text()
    if "DONE (PASS" in text and not proof["depth"]:
        return "equal"
    if "DONE (PASS" in text:
        return "undecided (no trace within {} cycles)".format(proof["depth"])
    if "DONE (FAIL" in text and (folder / "lane/engine_0/trace.vcd").exists():
        return "different"
    if "DONE (UNKNOWN" in text:
        return "undecided (induction failed, see lane/engine_0/trace_induct.vcd)"
    return "error (sby exit {}, see sby.log)".format(status)


def prove_miter(proof, folder, seconds):
    write_mutant(proof, folder)
    files = [str(ROOT / name) for name in proof["files"]]
    files += ["mutant.sv", str(ROOT / "tests/mutants" / (proof["top"] + ".sv"))]
    overrides = "".join(" -G " + parameter for parameter in proof.get("parameters", []))
    read = "read_slang --ignore-assertions{} --top {} {}".format(overrides, proof["top"], " ".join(files))
    script = "script " + str(ROOT / "tests/mutants/miter.ys")
    status = run(["yosys", "-q", "-p", read + "; " + script], folder / "yosys.log", seconds)
    if status is None:
        return "undecided (yosys stopped after {} s)".format(seconds)
    if status != 0:
        return "error (yosys exit {}, see yosys.log)".format(status)

    status = run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; dprove"], folder / "abc.log", seconds)
    lines = (folder / "abc.log").read_text().splitlines()
    if status is None:
        return "undecided (yosys-abc stopped after {} s)".format(seconds)
    if status != 0 or not lines:
        return "error (yosys-abc exit {}, see abc.log)".format(status)
    # dprove writes the verdict in lower or upper case, depending on the engine
    verdicts = [line.lower() for line in lines if line.lower().startswith("networks are ")]
    if verdicts and all(line.startswith("networks are equivalent") for line in verdicts):
        return "equal"
    if verdicts and all(line.startswith("networks are not equivalent") for line in verdicts):
        return "different"
    return "undecided"


def check_cone(proof, folder, seconds):
    files = " ".join(str(ROOT / name) for name in proof["files"])
    script = "read_slang --ignore-assertions --top {} {}\n".format(proof["module"], files)
    script += CONE_SCRIPT.format(**proof)
    (folder / "cone.ys").write_text(script)
    status = run(["yosys", "-q", "-s", "cone.ys"], folder / "yosys.log", seconds)
    if status is None:
        return "undecided (yosys stopped after {} s)".format(seconds)
    text = (folder / "yosys.log").read_text()
    if status == 0:
        return "equal"
    if "Assertion failed: selection is not empty" in text:
        return "different"
    return "error (yosys exit {}, see yosys.log)".format(status)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--expect", choices=["equal", "different"], default="equal")
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("names", nargs="+", choices=sorted(PROOFS))
    args = parser.parse_args()

    failed = 0
    for name in args.names:
        proof = PROOFS[name]
        folder = args.out.resolve() / name
        folder.mkdir(parents=True, exist_ok=True)
        start = time.monotonic()
        if "unread" in proof:
            verdict = check_cone(proof, folder, args.seconds)
        elif "depth" in proof:
            verdict = check_lane(proof, folder, args.seconds)
        else:
            verdict = prove_miter(proof, folder, args.seconds)
        print("{}: {} ({:.0f} s)".format(name, verdict, time.monotonic() - start), flush=True)
        if verdict != args.expect:
            failed += 1

    if failed:
        print("prove: {} of {} not {}".format(failed, len(args.names), args.expect))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
