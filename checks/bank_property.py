#!/usr/bin/env python3
"""Property check of the response bank"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MODULE_LINE = "module fdc_bank ("
ENTRY_WRITE = "      queued_address[tail] <= write_address;\n"
DATA_WRITE = "      queued_data[tail] <= write_data;\n    end\n"
# name, change, text in rtl/fdc_bank.sv, replacement
MUTANTS = [
    ("mutant 90", "bit 2 of queue entry 1 written with every word",
     ENTRY_WRITE, ENTRY_WRITE + "      queued_address[1][2] <= write_address[2];\n"),
    ("mutant 95", "tail entry data written in every cycle",
     DATA_WRITE, "    end\n    queued_data[tail] <= write_data;\n"),
]
DEPTH = 12
TIMEOUT_S = 600

# The traffic rule, as a bound on the worst-case queue
# rule_free and rule_read are the most words that the queue can hold after an
# edge without and with a read, over every read pattern with no two reads at
# consecutive edges. The rule holds while neither bound exceeds two.
# The top's own traffic (pairs) sends at most two words to one bank in any
# four consecutive edges, the two words of a response-address load included.
# Such traffic keeps the window rule too, which is assumed with it so that the
# queue lemma bounds the induction.
RULES = {
    "window": "free_next <= 3'd2 && read_next <= 3'd2",
    "spaced": "!(write_request && word_before)",
    "pairs": "free_next <= 3'd2 && read_next <= 3'd2 && "
             "!(write_request && 2'(word_before) + 2'(word_before2) + 2'(word_before3) >= 2'd2)",
    "none": "1'b1",
}

HARNESS = """// Bank {title}

module bank_{kind} (
  input logic        clk,
  input logic        rst_n,
  input logic        read_enable,
  input logic [7:0]  read_address,
  input logic        write_request,
  input logic [7:0]  write_address,
  input logic [95:0] write_data,
  input logic [95:0] read_data
);

  logic       started = 1'b0;
  logic       read_before = 1'b0;
  logic       word_before = 1'b0;
  logic       word_before2 = 1'b0;
  logic       word_before3 = 1'b0;
  logic [1:0] rule_free = 2'd0;
  logic [1:0] rule_read = 2'd0;
  logic [1:0] rule_most;
  logic [2:0] free_next;
  logic [2:0] read_next;
  logic       rule_kept;

  assign rule_most = rule_free > rule_read ? rule_free : rule_read;
  assign free_next = (rule_most != 2'd0 ? 3'(rule_most - 2'd1) : 3'd0) + 3'(write_request);
  assign read_next = 3'(rule_free) + 3'(write_request);
  assign rule_kept = {rule};
{banks}
  // Track the inputs
  always @(posedge clk) begin
    started <= 1'b1;
    read_before <= read_enable;
    word_before <= write_request && rst_n;
    word_before2 <= word_before;
    word_before3 <= word_before2;
    if (!rst_n) begin
      rule_free <= 2'd0;
      rule_read <= 2'd0;
    end else begin
      rule_free <= free_next > 3'd3 ? 2'd3 : free_next[1:0];
      rule_read <= read_next > 3'd3 ? 2'd3 : read_next[1:0];
    end
  end

  // Start from reset, read at every second edge at most, keep the rule
  always @* begin
    if (!started) assume (!rst_n);
    if (read_before) assume (!read_enable);
    if (rst_n) assume (rule_kept);
  end
{checks}
endmodule
"""

BANK_INSTANCE = """
  logic        {name}_read_enable;
  logic        {name}_write_enable;
  logic [7:0]  {name}_address;
  logic [95:0] {name}_write_data;
  logic [47:0] {name}_word;
  logic        {name}_head;
  logic        {name}_tail;
  logic [1:0]  {name}_occupancy;
  logic        {name}_read_pending;
  logic [15:0] {name}_queued_address;
  logic [191:0] {name}_queued_data;

  {module} {name} (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .write_request       (write_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .read_word           ({name}_word),
    .head                ({name}_head),
    .tail                ({name}_tail),
    .occupancy           ({name}_occupancy),
    .read_pending        ({name}_read_pending),
    .queued_address      ({name}_queued_address),
    .queued_data         ({name}_queued_data),
    .u_sram_clk          (),
    .u_sram_read_enable  ({name}_read_enable),
    .u_sram_write_enable ({name}_write_enable),
    .u_sram_address      ({name}_address),
    .u_sram_write_data   ({name}_write_data),
    .u_sram_read_data    (read_data)
  );
"""

# Lemmas for the induction step
# The queue never holds more than the worst case of the rule allows, its tail
# lies its occupancy past its head, and the copies agree on the pointers and
# on every entry that holds a word.
# With no two words at consecutive edges, a word always finds the queue
# empty or leaving. With the top's pairs, the queue is full only just after
# an edge with a read and words at that edge and the one before, so the next
# edge writes the oldest word.
QUEUE_LEMMA = """
  always @* begin
    assert (original_occupancy <= (read_before ? rule_read : rule_free));
    assert (original_tail == (original_head ^ original_occupancy[0]));
    if (SPACED) assert (original_occupancy <= 2'd1);
    if (PAIRS && original_occupancy == 2'd2) assert (read_before && word_before && word_before2);
  end
"""

MITER_LEMMAS = """
  always @* begin
    assert (original_head == mutant_head && original_tail == mutant_tail);
    assert (original_occupancy == mutant_occupancy && original_read_pending == mutant_read_pending);
    if (original_occupancy != 2'd0) begin
      assert (original_queued_address[8*original_head +: 8] == mutant_queued_address[8*original_head +: 8]);
      assert (original_queued_data[96*original_head +: 96] == mutant_queued_data[96*original_head +: 96]);
    end
    if (original_occupancy == 2'd2) begin
      assert (original_queued_address[8*!original_head +: 8] == mutant_queued_address[8*!original_head +: 8]);
      assert (original_queued_data[96*!original_head +: 96] == mutant_queued_data[96*!original_head +: 96]);
    end
  end
"""

RULE_CHECKS = """
  // Check that no word reaches a full queue
  always @* begin
    if (rst_n) assert (!(write_request && original_occupancy == 2'd2 && !original_write_enable));
  end
"""

MITER_CHECKS = """
  // Compare the SRAM pins and the word given to the lane
  // The macro ignores the address while idle and the data while not writing.
  always @* begin
    assert (original_read_enable == mutant_read_enable);
    assert (original_write_enable == mutant_write_enable);
    if (original_read_enable || original_write_enable) assert (original_address == mutant_address);
    if (original_write_enable) assert (original_write_data == mutant_write_data);
    assert (original_word == mutant_word);
  end
"""

SBY = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_verilog -sv -lib fdc_sram_1p_256x128.sv
{reads}
{remove}
proc
expose -evert -sep _ c:u_sram
expose w:head w:tail w:occupancy w:read_pending w:queued_address w:queued_data
read_verilog -sv -formal {harness}
hierarchy -check -top bank_{kind}
proc
flatten
setundef -zero -init
prep -top bank_{kind}

[files]
{files}
"""


def edit(text, old, new, what):
    """Replace one exact piece of text, or stop if it is not there once."""
    count = text.count(old)
    if count != 1:
        raise ValueError(f"{what}: the text {old.strip()!r} occurs {count} times in the RTL, not once")
    return text.replace(old, new)


def read_trace(path):
    """Give the steps of a counterexample at which the reset, the words and the reads are on."""
    names = ("rst_n", "write_request", "read_enable")
    codes = {}
    values = {}
    steps = []
    step_open = False
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$var" and fields[4] in names and fields[4] not in codes.values():
                codes[fields[3]] = fields[4]
            elif fields[0].startswith("#") and int(fields[0][1:]) % 10 == 0:
                if step_open:
                    steps.append(dict(values))
                step_open = False
            elif fields[0].startswith("b") and len(fields) == 2 and fields[1] in codes:
                values[codes[fields[1]]] = fields[0][1:]
                step_open = True
    if step_open:
        steps.append(dict(values))

    def listed(name, value):
        return ",".join(str(step) for step, state in enumerate(steps) if state.get(name) == value) or "none"

    return f"reset at steps {listed('rst_n', '0')}, words at {listed('write_request', '1')}, " \
           f"reads at {listed('read_enable', '1')}"


def write_case(folder, kind, rule, rtl, bank_text, mutant_text, depth):
    """Write the sources, the harnesses and a search and a proof job for one case."""
    shutil.copy(os.path.join(rtl, "fdc_sram_1p_256x128.sv"), folder)
    with open(os.path.join(folder, "fdc_bank.sv"), "w") as out:
        out.write(bank_text)
    files = ["fdc_sram_1p_256x128.sv", "fdc_bank.sv"]
    reads = ["read_slang --top fdc_bank fdc_bank.sv"]
    banks = BANK_INSTANCE.format(name="original", module="fdc_bank")
    remove = ""
    checks = RULE_CHECKS
    lemmas = QUEUE_LEMMA
    title = "under the traffic rule"
    if kind == "miter":
        with open(os.path.join(folder, "fdc_bank_mutant.sv"), "w") as out:
            out.write(mutant_text)
        files.append("fdc_bank_mutant.sv")
        reads.append("read_slang --top fdc_bank_mutant fdc_bank_mutant.sv")
        banks += BANK_INSTANCE.format(name="mutant", module="fdc_bank_mutant")
        remove = "chformal -remove fdc_bank fdc_bank_mutant"
        checks = MITER_CHECKS
        lemmas = QUEUE_LEMMA + MITER_LEMMAS
        title = "miter of the RTL and a mutant"
    lemmas = lemmas.replace("SPACED", "1'b1" if rule == "spaced" else "1'b0")
    lemmas = lemmas.replace("PAIRS", "1'b1" if rule == "pairs" else "1'b0")

    # The search has no lemmas, so that a counterexample shows at the outputs
    for job, mode, body in (("search", "bmc", checks), ("proof", "prove", checks + lemmas)):
        harness = f"bank_{kind}_{job}.sv"
        with open(os.path.join(folder, harness), "w") as out:
            out.write(HARNESS.format(title=title, kind=kind, rule=RULES[rule], banks=banks, checks=body))
        with open(os.path.join(folder, f"{job}.sby"), "w") as out:
            out.write(SBY.format(mode=mode, depth=depth, reads="\n".join(reads), remove=remove, harness=harness,
                                 kind=kind, files="\n".join(files + [harness])))


def run_job(folder, job, sby):
    """Run one job. Returns its status (PASS, FAIL, or what went wrong) and a detail."""
    log = os.path.join(folder, f"{job}.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run([sby, "-f", f"{job}.sby"], cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S)
    except FileNotFoundError:
        return "ERROR", f"no prover command {sby}"
    except subprocess.TimeoutExpired:
        return "ERROR", f"undecided after {TIMEOUT_S} s (log {os.path.relpath(log, ROOT)})"
    text = open(log).read()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if not done:
        errors = [line.strip() for line in text.splitlines() if "ERROR" in line] or text.splitlines()[-1:]
        return "ERROR", f"prover exit {result.returncode}, no verdict: {errors[0] if errors else 'no output'}"
    status = done[-1][0]
    if status == "PASS" and result.returncode != 0:
        return "ERROR", f"prover passed with exit {result.returncode}"
    if status == "FAIL":
        trace = os.path.join(folder, job, "engine_0", "trace.vcd")
        where = read_trace(trace) if os.path.exists(trace) else "no trace written"
        failed = re.search(r"failed assertion \S+ at (\S+?):(\d+)\.", text)
        if failed:
            line = open(os.path.join(folder, failed.group(1))).read().splitlines()[int(failed.group(2)) - 1]
            where = f"'{line.strip()}' fails, {where}"
        return "FAIL", f"{where} (trace {os.path.relpath(trace, ROOT)})"
    if status != "PASS":
        errors = [line.split("ERROR:", 1)[1].strip() for line in text.splitlines() if "ERROR:" in line]
        reason = f", {errors[0]}" if errors else ""
        return "ERROR", f"prover verdict {status}{reason} (log {os.path.relpath(log, ROOT)})"
    return "PASS", ""


def run_case(work, name, kind, rule, rtl, bank_text, mutant_text, sby, depth):
    """Search and prove one case. Returns the verdict (proved, counterexample or failed) and its detail."""
    folder = os.path.join(work, re.sub(r"\W+", "_", name).strip("_"))
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    write_case(folder, kind, rule, rtl, bank_text, mutant_text, depth)

    status, detail = run_job(folder, "search", sby)
    if status == "FAIL":
        return "counterexample", detail
    if status != "PASS":
        return "failed", detail
    if rule == "none":
        return "proved", f"no counterexample in {depth} steps"
    status, detail = run_job(folder, "proof", sby)
    if status == "PASS":
        return "proved", f"k-induction to depth {depth}"
    if status == "FAIL":
        return "failed", f"a lemma fails, {detail}"
    return "failed", detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the bank and its SRAM wrapper")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "property"), help="output folder")
    parser.add_argument("--mutant", nargs=3, action="append", metavar=("NAME", "TEXT", "REPLACEMENT"),
                        help="a mutant to prove in place of the default ones")
    parser.add_argument("--rule", choices=["window", "spaced", "pairs"], default="window",
                        help="traffic rule: the interface rule, no two words at consecutive edges, or at most "
                             "two words in four consecutive edges")
    parser.add_argument("--differs", action="append", default=[], metavar="NAME",
                        help="a mutant that must give a counterexample under the rule")
    parser.add_argument("--rule-only", action="store_true",
                        help="prove the traffic rule alone, and show that it fails without the rule")
    parser.add_argument("--depth", type=int, default=DEPTH)
    args = parser.parse_args()

    sby = os.environ.get("PROPERTY_SBY", "sby")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    mutants = [(name, "as given", old, new) for name, old, new in args.mutant] if args.mutant else MUTANTS
    passed = 0
    failed = 0
    print(f"bank property check of {args.rtl} in {work}, rule {args.rule}")

    # Build the mutants by exact edits of the RTL
    cases = []
    try:
        bank_text = open(os.path.join(args.rtl, "fdc_bank.sv")).read()
        mutant_base = edit(bank_text, MODULE_LINE, "module fdc_bank_mutant (", "module name")
        cases.append(("traffic rule", "rule", args.rule, None, True))
        if args.rule_only:
            cases.append(("traffic rule left out", "rule", "none", None, False))
        else:
            for name, change, old, new in mutants:
                print(f"{name}: {change}")
                provable = name not in args.differs
                cases.append((name, "miter", args.rule, edit(mutant_base, old, new, name), provable))
            cases.append((f"{mutants[-1][0]} without the rule", "miter", "none", cases[-1][3], False))
            unknown = set(args.differs) - {name for name, _, _, _ in mutants}
            if unknown:
                raise ValueError(f"no mutant named {', '.join(sorted(unknown))}")
    except (OSError, ValueError) as error:
        print(f"FAIL mutants: {error}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1

    # Prove each case
    start_all = time.time()
    for name, kind, rule, mutant_text, provable in cases:
        start = time.time()
        print(f"proving {name} ...", flush=True)
        verdict, detail = run_case(work, name, kind, rule, args.rtl, bank_text, mutant_text, sby, args.depth)
        seconds = time.time() - start
        if provable and verdict == "proved":
            print(f"PASS {name}: proved, {detail}, {seconds:.1f} s")
            passed += 1
        elif not provable and verdict == "counterexample":
            print(f"PASS {name}: fails as expected, counterexample with {detail}, {seconds:.1f} s")
            passed += 1
        elif verdict == "counterexample":
            print(f"FAIL {name}: counterexample with {detail}, {seconds:.1f} s")
            failed += 1
        elif verdict == "proved":
            print(f"FAIL {name}: proved although it must fail, so the check cannot see a difference, "
                  f"{seconds:.1f} s")
            failed += 1
        else:
            print(f"FAIL {name}: {detail}, {seconds:.1f} s")
            failed += 1
    print(f"run time {time.time() - start_all:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
