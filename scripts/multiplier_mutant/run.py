import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# MUTANT
# The sign-off draws it on the flattened netlist in u_fft_forward.u_lanes.u_twiddle_4, lane 0,
# imaginary tree, level 3, group 1 (result[2] of that level, held in the carry-save register).
SUM_LINE = "        assign result[2*group] = first ^ second ^ third;\n"
MULTIPLIER_INSTANCE = """    complex_multiplier #(
      .A_WIDTH (INPUT_WIDTH),
      .B_WIDTH (16),
      .B_HELD  (1'b1)
    ) u_multiplier (
      .clk     (clk),
      .a       (data_in[2*INPUT_WIDTH*lane +: 2*INPUT_WIDTH]),
      .b       (twiddle_held),
      .product (product)
    );
"""


def mutated_multiplier(text, bit):
    if text.count(SUM_LINE) != 1:
        sys.exit("FAIL carry-save sum line not found in rtl/complex_multiplier.sv")
    stuck = (f"        if (component == 1 && level == 3 && group == 1) begin : g_mutant\n"
             f"          assign result[2*group] = (first ^ second ^ third) | (PRODUCT_WIDTH'(1) << {bit});\n"
             f"        end else begin : g_sum\n"
             f"  {SUM_LINE}"
             f"        end\n")
    text = text.replace(SUM_LINE, stuck)
    return text.replace("module complex_multiplier #(", "module complex_multiplier_mutated #(")


def mutated_stage(text):
    if text.count(MULTIPLIER_INSTANCE) != 1:
        sys.exit("FAIL multiplier instance not found in rtl/fft_twiddle_multiply.sv")
    indented = "".join("  " + line if line.strip() else line for line in MULTIPLIER_INSTANCE.splitlines(True))
    lanes = ("    if (lane == 0) begin : g_mutated\n"
             + indented.replace("complex_multiplier #(", "complex_multiplier_mutated #(")
             + "    end else begin : g_original\n"
             + indented
             + "    end\n")
    text = text.replace(MULTIPLIER_INSTANCE, lanes)
    return text.replace("module fft_twiddle_multiply #(", "module fft_twiddle_multiply_mutated #(")


# CHECKS
# The stage's own control registers exist once in the flattened netlist, so the mutated copy
# takes its twiddle register and start pipeline from the original before the proof.
FRONT = """read_slang --top {top} {files}
proc
memory
flatten
opt_clean
{ties}opt_clean
techmap
opt_expr
opt_merge -share_all
opt_clean
stat
sat -tempinduct -set-init-zero -maxsteps 12 -show-inputs -show-outputs {constraints}-prove {signal} 0
"""

STAGE_TIES = """cd stage_miter
connect -set \\u_mutated.twiddle_held \\u_original.twiddle_held
connect -set \\u_mutated.start_pipe \\u_original.start_pipe
cd ..
"""

CHECKS = [
    ("multiplier, any a and b, rounded bits", "multiplier_miter", "", "", "differ_read", "proved"),
    ("multiplier, any a, b from the table, all bits", "multiplier_miter", "", "-set table_b 1 ", "differ", "differs"),
    ("stage, any input, start_out and data_out", "stage_miter", STAGE_TIES, "", "differ", "proved"),
]


def run_check(work, number, top, ties, constraints, signal, timeout):
    rtl = ROOT / "rtl"
    files = [rtl / "complex_multiplier.sv", work / "complex_multiplier_mutated.sv", rtl / "twiddle_table_16.sv",
             rtl / "fft_twiddle_multiply.sv", work / "fft_twiddle_multiply_mutated.sv", HERE / f"{top}.sv"]
    script = work / f"check{number}.ys"
    script.write_text(FRONT.format(top=top, files=" ".join(str(path) for path in files), ties=ties,
                                   constraints=constraints, signal=signal))
    log = work / f"check{number}.log"
    try:
        subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], stdout=subprocess.DEVNULL,
                       stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "undecided (time-out)", log
    text = log.read_text() if log.exists() else ""
    if re.search(r"Induction step proven: SUCCESS!", text):
        return "proved", log
    if re.search(r"model found for base case: FAIL!", text):
        return "differs", log
    return "undecided", log


def main():
    parser = argparse.ArgumentParser(description="Proofs for the carry-save sum mutant of the forward 16-point twiddle multiplier")
    parser.add_argument("--bit", type=int, default=29, help="stuck bit of the sum (29 is the drawn mutant)")
    parser.add_argument("--work", default=str(ROOT / "build/multiplier_mutant"), help="folder for the copies and logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    options = parser.parse_args()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    (work / "complex_multiplier_mutated.sv").write_text(mutated_multiplier((ROOT / "rtl/complex_multiplier.sv").read_text(), options.bit))
    (work / "fft_twiddle_multiply_mutated.sv").write_text(mutated_stage((ROOT / "rtl/fft_twiddle_multiply.sv").read_text()))

    failed = 0
    for number, (name, top, ties, constraints, signal, expected) in enumerate(CHECKS, start=1):
        started = time.time()
        verdict, log = run_check(work, number, top, ties, constraints, signal, options.timeout)
        print(f"{name}: {verdict} (expected {expected}) in {time.time() - started:.1f} s, {log}")
        if verdict != expected:
            failed += 1
    if failed:
        print(f"FAIL {failed} of {len(CHECKS)} checks differ from the expected verdict for bit {options.bit}")
        return 1
    print(f"PASS bit {options.bit} of the sum stuck at 1 changes no output of the twiddle stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
