#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh : equivalence proof of an activation mutant
# ============================================================================
# Arguments: mutant name, work folder. Exit 0 only when the proof holds.
set -eu
mutant=$1
work=$2
source_file=rtl/ntd_activate.sv
gate_file=rtl/ntd_clock_gate.sv

# ----------------------------------------------------------------------------
# Mutants of the ReLU select
# ----------------------------------------------------------------------------
original='(!output_row \&\& total\[24\])'
case $mutant in
  select_low)  replacement="(1'b0 \&\& total[24])" ;;
  select_high) replacement="(1'b1 \&\& total[24])" ;;
  sign_flip)   replacement='(!output_row \&\& !total[24])' ;;
  *) echo "unknown mutant $mutant (select_low, select_high, sign_flip)" >&2; exit 2 ;;
esac

rm -rf "$work"
mkdir -p "$work"

# Both copies come from the RTL, renamed so that the miter can hold both.
sed 's/^module ntd_activate (/module ntd_activate_original (/' "$source_file" > "$work/original.sv"
sed -e 's/^module ntd_activate (/module ntd_activate_mutant (/' \
    -e "s/$original/$replacement/" "$source_file" > "$work/mutant.sv"

changed=$(diff "$work/original.sv" "$work/mutant.sv" | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
  echo "FAIL mutant_proof/$mutant: the substitution changed $((changed - 1)) lines, not one" >&2
  exit 1
fi
diff "$work/original.sv" "$work/mutant.sv" | grep '^[<>] *assign' > "$work/substitution.txt" || true

# ----------------------------------------------------------------------------
# Proof model of the clock-gate cell
# ----------------------------------------------------------------------------
# The kit ships no model that the prover reads. The cell is a latch that is
# open while the clock is low, followed by an AND.
cat > "$work/icg_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------
# The two copies start from independent states, which the design never
# does, so the results are compared from the first edge at which both have
# loaded. Every register of the module loads on that edge.
cat > "$work/miter.sv" <<'EOF'
module activate_miter (
  input logic        clk,
  input logic        scan_en,
  input logic        round_en,
  input logic [24:0] total,
  input logic [4:0]  shift,
  input logic        output_row,
  input logic        round_output_row
);
  logic [7:0] result_original;
  logic [7:0] result_mutant;

  ntd_activate_original u_original (.*, .result(result_original));
  ntd_activate_mutant   u_mutant   (.*, .result(result_mutant));

  logic enable_latched;
  logic loaded = 1'b0;
  always_latch if (!clk) enable_latched = round_en | scan_en;
  always_ff @(posedge clk) if (enable_latched) loaded <= 1'b1;

  always_comb begin
    if ($initstate) assume (!clk);
    if (loaded) assert (result_original == result_mutant);
  end
endmodule
EOF

# ----------------------------------------------------------------------------
# Unbounded proof
# ----------------------------------------------------------------------------
cat > "$work/proof.sby" <<'EOF'
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read -formal icg_model.sv ntd_clock_gate.sv original.sv mutant.sv miter.sv
prep -top activate_miter

[files]
icg_model.sv
ntd_clock_gate.sv
original.sv
mutant.sv
miter.sv
EOF
cp "$gate_file" "$work/ntd_clock_gate.sv"

status=0
(cd "$work" && timeout 600 sby -f proof.sby > sby.log 2>&1) || status=$?
verdict=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | sed 's/DONE (//')
cat "$work/substitution.txt"
if [ "$status" -eq 0 ] && [ "$verdict" = PASS ]; then
  echo "PASS mutant_proof/$mutant: equal to the original, unbounded (abc pdr)"
  exit 0
fi
echo "FAIL mutant_proof/$mutant: proof ended ${verdict:-without a verdict} (exit $status), see $work/sby.log"
grep -E 'summary: +(failed assertion|counterexample trace)' "$work/sby.log" || true
exit 1
