#!/usr/bin/env python3
"""Value mask mutant proof.

Run from the project root, with Yosys on the path:

    python3 scripts/prove_value_mask.py
    python3 scripts/prove_value_mask.py --self-test
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DECODER = os.path.join(ROOT, "rtl", "hybrid_decoder.sv")
CLOCK_GATE = os.path.join(ROOT, "rtl", "clock_gate.sv")
MASK_LINE = "value_mask[i] = (5'(i) <= cfg_width_m1);"

# The kit's clock gate latches its enable. Both copies share the same gate on the same
# signals, so a plain AND gives the proof a model of it without a latch.
CLOCK_GATE_MODEL = """module ICGx2_ASAP7_75t_L(output GCLK, input CLK, input ENA, input SE);
  assign GCLK = CLK & (ENA | SE);
endmodule"""


def mutate(index):
    """Return the decoder with bit 0 of the mask comparator's limit held at 1 for one bit."""
    with open(DECODER) as handle:
        text = handle.read()
    if text.count(MASK_LINE) != 1 or text.count("module hybrid_decoder (") != 1:
        raise SystemExit("the value mask comparator is not where the proof expects it")
    text = text.replace("module hybrid_decoder (", "module hybrid_decoder_mutant (")
    return text.replace(MASK_LINE, f"value_mask[i] = (5'(i) <= (i == {index} ? (cfg_width_m1 | 5'd1) : cfg_width_m1));")


def read_steps(top, files):
    return "\n".join([
        "read_verilog -sv <<EOT", CLOCK_GATE_MODEL, "EOT",
        f"read_slang -j 1 --single-unit --ignore-timing --ignore-assertions --top {top} " + " ".join(files),
        "proc",
        "flatten",
        "opt_clean",
    ])


def prove(index, folder):
    """Prove the mutated decoder equal to the original; return True when proven."""
    os.makedirs(folder, exist_ok=True)
    mutant = os.path.join(folder, "hybrid_decoder_mutant.sv")
    with open(mutant, "w") as handle:
        handle.write(mutate(index))

    # Pair every register and wire of the two copies by name, then prove each pair
    script = "\n".join([
        read_steps("hybrid_decoder", [CLOCK_GATE, DECODER]),
        "design -stash gold",
        read_steps("hybrid_decoder_mutant", [CLOCK_GATE, mutant]),
        "design -stash gate",
        "design -copy-from gold -as gold hybrid_decoder",
        "design -copy-from gate -as gate hybrid_decoder_mutant",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2",
        "equiv_status -assert",
        "",
    ])
    script_path = os.path.join(folder, f"prove_{index}.ys")
    log_path = os.path.join(folder, f"prove_{index}.log")
    with open(script_path, "w") as handle:
        handle.write(script)
    print(f"proving mask bit {index}: {os.path.relpath(log_path, ROOT)}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-s", script_path], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as handle:
        log_text = handle.read()
    status = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven",
                       log_text)
    proven = result.returncode == 0 and "Equivalence successfully proven!" in log_text
    if status:
        print(f"  {status.group(2)} of {status.group(1)} signal pairs proven", flush=True)
    else:
        unproven = re.search(r"Found (\d+) unproven \$equiv cells in module equiv", log_text)
        if unproven:
            print(f"  {unproven.group(1)} signal pairs not proven", flush=True)
    print(f"  mask bit {index}: {'PROVEN EQUAL' if proven else 'NOT PROVEN'}", flush=True)
    return proven


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bit", type=int, default=30, help="mask bit whose comparator is mutated")
    parser.add_argument("--folder", default=os.path.join(ROOT, "build", "proof", "value_mask"))
    parser.add_argument("--self-test", action="store_true",
                        help="also mutate an odd bit, which changes the mask, and expect no proof")
    args = parser.parse_args()

    ok = prove(args.bit, args.folder)
    if args.self_test:
        # At width 29 the comparator of bit 29 sets a bit that the original leaves clear
        if prove(29, args.folder):
            print("self-test: the proof passed a mutant that changes the mask", flush=True)
            ok = False
        else:
            print("self-test: the changed mask is refused, as it must be", flush=True)
    print("PROOF PASS" if ok else "PROOF FAIL", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
