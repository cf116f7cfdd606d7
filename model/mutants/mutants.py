#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

MODULES = [
    "lpm_sync", "lpm_clock_gate", "lpm_ring_station", "lpm_sram_256x64",
    "lpm_secded_encode", "lpm_secded_decode", "lpm_stage", "lpm_pipeline_registers",
    "lpm_pipeline", "fakeram_256x64",
]

# number: [(file, line, text on that line, replacement), ...]
MUTATIONS = {
    3: [("rtl/lpm_pipeline.sv", 149, "|| !core_reset_n)", "|| core_reset_n)")],
    7: [("rtl/lpm_sram_256x64.sv", 1, "module lpm_sram_256x64 (", "module lpm_sram_256x64 #(parameter bit OPEN = 0) ("),
        ("rtl/lpm_sram_256x64.sv", 17, ".enable    (enable),", ".enable    (enable || OPEN),"),
        ("rtl/lpm_stage.sv", 69, "lpm_sram_256x64 u_sram (", "lpm_sram_256x64 #(.OPEN(STAGE == 0)) u_sram (")],
    9: [("rtl/lpm_stage.sv", 220, "if (!rst_n)", "if (!(rst_n || STAGE == 1))")],
    19: [("rtl/lpm_ring_station.sv", 224, "if (!core_handshake_rst_n && !request_core)", "if (1'b0)")],
    21: [("rtl/lpm_stage.sv", 120, "(raw_sampled || !rst_n)", "(raw_sampled || STAGE == 5 || !rst_n)")],
    22: [("rtl/lpm_stage.sv", 106, "(read_sampled || !rst_n)", "(read_sampled || STAGE == 7 || !rst_n)")],
    23: [("rtl/lpm_stage.sv", 106, "(read_sampled || !rst_n)", "(read_sampled || STAGE == 1 || !rst_n)")],
    28: [("rtl/lpm_stage.sv", 106, "(read_sampled || !rst_n)", "(read_sampled || STAGE == 1 || !rst_n)")],
    29: [("rtl/lpm_stage.sv", 113, "(raw_valid || !rst_n)", "(raw_valid || (STAGE == 6 ? rst_n : !rst_n))")],
    103: [("rtl/lpm_stage.sv", 106, "(read_sampled || !rst_n)", "(read_sampled || STAGE == 0 || !rst_n)")],
    106: [("rtl/lpm_stage.sv", 120, "(raw_sampled || !rst_n)", "(raw_sampled || STAGE == 1 || !rst_n)")],
    108: [("rtl/lpm_pipeline.sv", 294, "      end",
           "      end else begin\n        node_out_uncorrectable <= !node_out_uncorrectable;\n      end")],
}

# run 30's survivors; 19 differs at ring_out_data, as read_value_tb.sv shows, so it has no proof here
SURVIVORS = [3, 7, 9, 21, 22, 23, 28, 29, 103, 106]
CAUGHT = [108]


def stage(s, name):
    return f"trie_stage[{s}].u_stage.{name}"


def same(name):
    return f"(gold.{name} == gate.{name})"


def held_while(condition, names):
    return [f"(!gold.{condition} || {same(n)})" for n in names]


# state that a mutant may change, and what must still hold of it for induction
def strengthening(number):
    if number == 3:
        names = ["queue_node_op", "queue_write", "queue_stage", "queue_address", "queue_tag",
                 "queue_root", "queue_dest", "queue_word"]
        return names + ["u_queue_gate.u_cell.enable_latch"], held_while("queue_valid", names)
    if number == 7:
        return [stage(0, "u_sram.u_clock_gate.u_cell.enable_latch")], []
    if number == 9:
        name = stage(1, "entry_data")
        return [name], held_while(stage(1, "entry_sampled"), [name])
    if number in (21, 106):
        s = 5 if number == 21 else 1
        name = stage(s, "entry_data")
        return [name, stage(s, "u_entry_data_gate.u_cell.enable_latch")], \
            held_while(stage(s, "entry_sampled"), [name])
    if number in (22, 23, 28, 103):
        s = {22: 7, 103: 0}.get(number, 1)
        name = stage(s, "raw_word")
        return [name, stage(s, "u_raw_word_gate.u_cell.enable_latch")], \
            held_while(stage(s, "raw_sampled"), [name])
    if number == 29:
        names = [stage(6, "entry_item"), stage(6, "carry.entry_dest")]
        return names + [stage(6, "u_entry_gate.u_cell.enable_latch")], \
            held_while(stage(6, "entry_valid"), names)
    if number == 19:
        return ["u_ring_station.read_value"], []
    return [], []


# valid and sampled flags imply those of the same stage, in both copies
def flag_invariants():
    terms = ["(!gold.queue_walk || gold.queue_valid)", "(!gate.queue_walk || gate.queue_valid)"]
    for s in range(8):
        for copy in ("gold", "gate"):
            for step in ("read", "raw", "entry"):
                terms.append(f"(!{copy}.{stage(s, step + '_sampled')} || {copy}.{stage(s, step + '_valid')})")
    return terms


def run(command, cwd, log):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def design_files():
    return json.loads((ROOT / "designs/lpm_pipeline.json").read_text())["files"]


def state_names(out):
    listing = out / "state.json"
    if listing.exists():
        return json.loads(listing.read_text())
    work = out / "state"
    work.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / f) for f in design_files()] + [str(HERE / "icg.sv"),
                                                     str(ROOT / "models/fakeram_256x64.sv")]
    script = (f"read_slang {' '.join(files)} --top lpm_pipeline; proc; flatten; opt_clean; "
              f"write_json {work}/gold.json")
    if run(["yosys", "-q", "-p", script], work, work / "yosys.log"):
        sys.exit(f"yosys failed, see {work}/yosys.log")
    module = json.loads((work / "gold.json").read_text())["modules"]["lpm_pipeline"]
    nets = {name: net["bits"] for name, net in module["netnames"].items() if not net["hide_name"]}
    owner = {}
    for name, bits in nets.items():
        for bit in bits:
            owner.setdefault(bit, name)
    state = set()
    for cell in module["cells"].values():
        if cell["type"].startswith(("$dff", "$sdff", "$dlatch", "$adff", "$aldff", "$ff")):
            state.update(b for b in cell["connections"]["Q"] if b in owner)
    names = {}
    for bit in state:
        names.setdefault(owner[bit], nets[owner[bit]])
    # the mutant copy shares the original's macro, which it cannot compare against
    names = {n: b for n, b in sorted(names.items()) if not n.endswith("u_macro.rd_out")}
    result = {"state": names, "nets": nets}
    listing.write_text(json.dumps(result))
    return result


def write_gate(number, gate):
    gate.mkdir(parents=True, exist_ok=True)
    pattern = re.compile(r"\b(" + "|".join(MODULES) + r")\b(?!::)")
    files = []
    for f in design_files():
        if f.endswith("lpm_pkg.sv"):
            continue
        text = (ROOT / f).read_text()
        lines = text.split("\n")
        for path, line, old, new in MUTATIONS[number]:
            if path != f:
                continue
            if old not in lines[line - 1]:
                sys.exit(f"{f}:{line} no longer holds '{old}'")
            lines[line - 1] = lines[line - 1].replace(old, new, 1)
        text = "\n".join(lines)
        text = pattern.sub(lambda m: m.group(1) + "_mutant", text)
        target = gate / Path(f).name
        target.write_text(text)
        files.append(str(target))
    return files


MITER = """module lpm_pipeline_miter
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        core_block,
  input  logic        ring_block,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  input  logic [1:0]  pipe_id,
  input  logic        key_in_valid,
  input  logic [23:0] key_in_dest,
  input  logic [3:0]  key_in_root,
  input  logic        key_in_root_valid,
  input  logic [6:0]  key_in_tag,
  input  logic        node_in_valid,
  input  logic        node_in_write,
  input  logic        node_in_tag,
  input  logic [2:0]  node_in_stage,
  input  logic [7:0]  node_in_address,
  input  logic [56:0] node_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_header,
  input  logic [15:0] ring_in_data
);

  logic rst_sync_n;
  logic rst_ring_sync_n;
  logic ring_rst_sync_n;
  logic ring_rst_core_sync_n;

{outputs}

  lpm_pipeline gold (
{gold_ports}
  );

  lpm_pipeline_mutant gate (
{gate_ports}
  );

  logic [7:0] gold_ce, gate_ce, gold_we, gate_we;
  logic [63:0] gold_addr, gate_addr;
  logic [511:0] gold_wd, gate_wd;

  for (genvar s = 0; s < 8; s++) begin : sram
    assign gate.trie_stage[s].u_stage.u_sram.u_macro.shared_read = gold.trie_stage[s].u_stage.u_sram.u_macro.rd_out;
    assign gold_ce[s] = gold.trie_stage[s].u_stage.u_sram.u_macro.ce_in;
    assign gate_ce[s] = gate.trie_stage[s].u_stage.u_sram.u_macro.ce_in;
    assign gold_we[s] = gold.trie_stage[s].u_stage.u_sram.u_macro.we_in;
    assign gate_we[s] = gate.trie_stage[s].u_stage.u_sram.u_macro.we_in;
    assign gold_addr[8*s +: 8] = gold.trie_stage[s].u_stage.u_sram.u_macro.addr_in;
    assign gate_addr[8*s +: 8] = gate.trie_stage[s].u_stage.u_sram.u_macro.addr_in;
    assign gold_wd[64*s +: 64] = gold.trie_stage[s].u_stage.u_sram.u_macro.wd_in;
    assign gate_wd[64*s +: 64] = gate.trie_stage[s].u_stage.u_sram.u_macro.wd_in;
  end

  logic [{state_count}-1:0] state_equal;
  logic [{invariant_count}-1:0] invariant;
  logic [{flag_count}-1:0] flag_invariant;

{state_equal}

{invariant}

  lpm_pipeline_env u_env (
    .clk                  (clk),
    .ring_clk             (ring_clk),
    .core_block           (core_block),
    .ring_block           (ring_block),
    .rst_sync_n           (rst_sync_n),
    .rst_ring_sync_n      (rst_ring_sync_n),
    .ring_rst_sync_n      (ring_rst_sync_n),
    .ring_rst_core_sync_n (ring_rst_core_sync_n),
    .scan_en              (scan_en),
    .pipe_id              (pipe_id),
    .key_in_valid         (key_in_valid),
    .node_in_valid        (node_in_valid),
    .core_inputs          ({{key_in_valid, key_in_dest, key_in_root, key_in_root_valid, key_in_tag,
                             node_in_valid, node_in_write, node_in_tag, node_in_stage, node_in_address,
                             node_in_data}}),
    .ring_inputs          ({{ring_in_valid, ring_in_header, ring_in_data}}),
    .credit_out           (gold_credit_out),
    .state_equal          (&state_equal),
    .invariant            (&invariant),
    .flag_invariant       (&flag_invariant),
    .gold_ce              (gold_ce),
    .gate_ce              (gate_ce),
    .gold_we              (gold_we),
    .gate_we              (gate_we),
    .gold_addr            (gold_addr),
    .gate_addr            (gate_addr),
    .gold_wd              (gold_wd),
    .gate_wd              (gate_wd),
{env_outputs}
  );

endmodule
"""

OUTPUTS = [
    ("credit_out", 1), ("node_out_valid", 1), ("node_out_tag", 1), ("node_out_data", 57),
    ("node_out_corrected", 1), ("node_out_uncorrectable", 1), ("result_out_valid", 1),
    ("result_out_tag", 7), ("result_out_hit", 1), ("result_out_fault", 1),
    ("result_out_next_hop", 20), ("result_out_length", 6), ("scan_out", 5),
    ("ring_out_valid", 1), ("ring_out_header", 1), ("ring_out_data", 16),
]

INPUTS = [
    "clk", "ring_clk", "rst_sync_n", "ring_rst_sync_n", "rst_ring_sync_n", "ring_rst_core_sync_n",
    "scan_en", "scan_in", "pipe_id", "key_in_valid", "key_in_dest", "key_in_root",
    "key_in_root_valid", "key_in_tag", "node_in_valid", "node_in_write", "node_in_tag",
    "node_in_stage", "node_in_address", "node_in_data", "ring_in_valid", "ring_in_header",
    "ring_in_data",
]


def write_miter(number, work, design):
    changed, conditional = strengthening(number)
    changed_bits = set()
    for name in changed:
        changed_bits.update(b for b in design["nets"][name] if isinstance(b, int))
    names = list(design["state"])
    kept = [n for n in names if not changed_bits.intersection(design["state"][n])]
    invariant = [same(n) for n in kept] + conditional
    flags = flag_invariants()

    def ports(copy):
        lines = [f"    .{p} ({p})" for p in INPUTS]
        lines += [f"    .{p} ({copy}_{p})" for p, _ in OUTPUTS]
        return ",\n".join(lines)

    outputs = "\n".join(f"  logic [{w - 1}:0] gold_{p}, gate_{p};" for p, w in OUTPUTS)
    env_outputs = ",\n".join(f"    .gold_{p} (gold_{p}),\n    .gate_{p} (gate_{p})" for p, _ in OUTPUTS)
    state_equal = "\n".join(f"  assign state_equal[{i}] = {same(n)};" for i, n in enumerate(names))
    invariant_lines = "\n".join(f"  assign invariant[{i}] = {t};" for i, t in enumerate(invariant))
    invariant_lines += "\n\n" + "\n".join(f"  assign flag_invariant[{i}] = {t};" for i, t in enumerate(flags))
    text = MITER.format(outputs=outputs, gold_ports=ports("gold"), gate_ports=ports("gate"),
                        state_count=len(names), invariant_count=len(invariant), flag_count=len(flags),
                        state_equal=state_equal, invariant=invariant_lines, env_outputs=env_outputs)
    (work / "miter.sv").write_text(text)


SBY = """[tasks]
bmc
prove
cover

[options]
bmc: mode bmc
bmc: depth {depth}
prove: mode prove
prove: depth {induction_depth}
cover: mode cover
cover: depth {cover_depth}
multiclock on

[engines]
smtbmc yices

[script]
bmc: read_verilog -formal env.v
prove: read_verilog -formal -DINDUCTION env.v
cover: read_verilog -formal -DCOVER env.v
read_slang {files} --top lpm_pipeline_miter
prep -top lpm_pipeline_miter

[files]
{file_list}
"""


def prepare(number, out, names, depth, induction_depth, cover_depth):
    work = out / str(number)
    if work.exists():
        shutil.rmtree(work)
    gate_files = write_gate(number, work / "gate")
    write_miter(number, work, names)
    sources = [ROOT / f for f in design_files()] + [HERE / "icg.sv", ROOT / "models/fakeram_256x64.sv",
                                                    HERE / "shared_sram.sv"]
    sources += [Path(f) for f in gate_files] + [work / "miter.sv"]
    # sby copies every file into its own folder, so gold and mutant copies need distinct names
    file_list = [f"env.v {HERE / 'env.v'}"]
    files = []
    for src in sources:
        tag = "gate_" if "/gate/" in str(src) else ""
        local = tag + src.name
        file_list.append(f"{local} {src}")
        files.append(local)
    (work / "mutant.sby").write_text(SBY.format(depth=depth, induction_depth=induction_depth, cover_depth=cover_depth,
                                                files=" ".join(files), file_list="\n".join(file_list)))
    return work


def prove(work, task, timeout):
    start = time.time()
    try:
        code = subprocess.run(["sby", "-f", "mutant.sby", task], cwd=work, timeout=timeout,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        text = code.stdout
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        text += "\ntimed out\n"
    (work / f"{task}.log").write_text(text)
    seconds = time.time() - start
    status = "ERROR"
    for line in text.splitlines():
        m = re.search(r"DONE \((\w+), rc=\d+\)", line)
        if m:
            status = m.group(1)
    if "timed out" in text:
        status = "TIMEOUT"
    failed = sorted(set(re.findall(r"Assert failed in \S+: (\S+)", text)))
    depth = re.findall(r"Checking assertions in step (\d+)", text)
    return status, seconds, failed, (int(depth[-1]) if depth else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build/mutant_proofs"))
    parser.add_argument("--mutants", default=",".join(map(str, SURVIVORS + CAUGHT)))
    parser.add_argument("--cover-depth", type=int, default=24)
    parser.add_argument("--tasks", default="prove,bmc,cover")
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--induction-depth", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    names = state_names(out)
    numbers = [int(n) for n in args.mutants.split(",")]
    tasks = args.tasks.split(",")
    works = {n: prepare(n, out, names, args.depth, args.induction_depth, args.cover_depth) for n in numbers}
    jobs = [(n, t) for n in numbers for t in tasks if (t == "prove") != (n in CAUGHT)]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(jobs, pool.map(lambda job: prove(works[job[0]], job[1], args.timeout), jobs)))

    record = out / "results.json"
    kept = json.loads(record.read_text()) if record.exists() else {}
    for (n, t), result in results.items():
        kept[f"{n} {t}"] = result
    record.write_text(json.dumps(kept, indent=1))
    rows = ["mutant task   status   seconds step failed"]
    for key in sorted(kept, key=lambda k: (int(k.split()[0]), k.split()[1])):
        n, t = key.split()
        status, seconds, failed, depth = kept[key]
        rows.append(f"{n:<6} {t:<6} {status:<8} {seconds:7.0f} {depth if depth is not None else '-':>4} "
                    f"{' '.join(failed)}")
    (out / "summary.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    expected = all(results[j][0] == ("FAIL" if j[0] in CAUGHT and j[1] == "bmc" else "PASS") for j in jobs)
    return 0 if expected else 1


if __name__ == "__main__":
    sys.exit(main())
