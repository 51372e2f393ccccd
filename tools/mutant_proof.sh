#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh : equivalence proof of an activation or lane mutant
# ============================================================================
# Arguments: mutant name, work folder. Exit 0 only when the proof holds.
set -eu
mutant=$1
work=$2
gate_file=rtl/ntd_clock_gate.sv

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# ReLU select of the activation, and the operand enable of the lane. The
# operand mutants restore the enable before its narrowing (operand_reload)
# and narrow it too far, so that a start also keeps the operands
# (operand_skip_start).
case $mutant in
  select_low)
    module=ntd_activate
    original='(!output_row \&\& total\[24\])'
    replacement="(1'b0 \&\& total[24])"
    ;;
  select_high)
    module=ntd_activate
    original='(!output_row \&\& total\[24\])'
    replacement="(1'b1 \&\& total[24])"
    ;;
  sign_flip)
    module=ntd_activate
    original='(!output_row \&\& total\[24\])'
    replacement='(!output_row \&\& !total[24])'
    ;;
  operand_reload)
    module=ntd_lane
    original='(bcast_valid \& bcast_output \& ~operands_current)'
    replacement='(bcast_valid \& bcast_output)'
    ;;
  operand_skip_start)
    module=ntd_lane
    original='capture_valid_q \& capture_output_q \& ~bcast_start;'
    replacement='capture_valid_q \& capture_output_q;'
    ;;
  *)
    echo "unknown mutant $mutant (select_low, select_high, sign_flip, operand_reload, operand_skip_start)" >&2
    exit 2
    ;;
esac
source_file=rtl/$module.sv

rm -rf "$work"
mkdir -p "$work"

# Both copies come from the RTL, renamed so that the miter can hold both.
sed "s/^module $module (/module ${module}_original (/" "$source_file" > "$work/original.sv"
sed -e "s/^module $module (/module ${module}_mutant (/" \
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
cp "$gate_file" "$work/ntd_clock_gate.sv"

if [ "$module" = ntd_activate ]; then
  # --------------------------------------------------------------------------
  # Activation miter
  # --------------------------------------------------------------------------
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

  # --------------------------------------------------------------------------
  # Unbounded proof
  # --------------------------------------------------------------------------
  engine="abc pdr"
  limit=600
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
else
  # --------------------------------------------------------------------------
  # Lane submodules and registers
  # --------------------------------------------------------------------------
  # The native reader cannot size the generate-block arrays of the dot
  # product, so the lane is read by the slang front end.
  lane_files="icg_model.sv ntd_clock_gate.sv ntd_booth_encode.sv ntd_booth_mul.sv ntd_csa.sv"
  lane_files="$lane_files ntd_csa_tree.sv ntd_interp.sv ntd_dot.sv ntd_activate.sv"
  for file in $lane_files; do
    if [ "$file" != icg_model.sv ] && [ "$file" != ntd_clock_gate.sv ]; then
      cp "rtl/$file" "$work/$file"
    fi
  done

  listing="read_slang --top ntd_lane_original $lane_files original.sv; hierarchy -top ntd_lane_original; proc; flatten"
  listing="$listing; tee -q -o registers.txt select -list t:\$*dff* %co:+[Q] w:* %i"
  if ! (cd "$work" && yosys -q -l registers.log -p "$listing" > /dev/null 2>&1); then
    echo "FAIL mutant_proof/$mutant: the lane registers could not be listed, see $work/registers.log" >&2
    exit 1
  fi
  sed -n 's/^ntd_lane_original\/\(\$driver\$\)\{0,1\}//p' "$work/registers.txt" | grep -v '^\$' \
    | sed 's/\[[0-9]*\]$//' | sort -u > "$work/register_names.txt" || true
  # The lane holds 80 register variables, so a short list means a failed listing
  registers=$(wc -l < "$work/register_names.txt")
  if [ "$registers" -lt 50 ]; then
    echo "FAIL mutant_proof/$mutant: found $registers lane registers, see $work/registers.log" >&2
    exit 1
  fi

  # --------------------------------------------------------------------------
  # Lane miter
  # --------------------------------------------------------------------------
  # Both copies start from zeros. scan_en is held at 0, because the RTL has
  # no scan path and in the shift mode the chains replace every register's
  # function. The induction is strengthened by the equality of every
  # register of the two copies, and by the rule that after a valid output
  # row the operands hold the Booth digits of the held activations.
  cat > "$work/miter.sv" <<'EOF'
module lane_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             stall,
  input logic             land_load,
  input logic [7:0][63:0] land_word,
  input logic [7:0][7:0]  land_weight,
  input logic [7:0]       land_tag,
  input logic             bcast_valid,
  input logic             bcast_start,
  input logic             bcast_member,
  input logic             bcast_output,
  input logic [3:0]       bcast_neuron,
  input logic [127:0]     bcast_weight,
  input logic [23:0]      bcast_bias,
  input logic [4:0]       bcast_shift
);
  logic        land_free_original;
  logic        land_free_mutant;
  logic        feat_ready_original;
  logic        feat_ready_mutant;
  logic        result_valid_original;
  logic        result_valid_mutant;
  logic [39:0] result_data_original;
  logic [39:0] result_data_mutant;

  ntd_lane_original u_original (
    .*,
    .land_free    (land_free_original),
    .feat_ready   (feat_ready_original),
    .result_valid (result_valid_original),
    .result_data  (result_data_original)
  );

  ntd_lane_mutant u_mutant (
    .*,
    .land_free    (land_free_mutant),
    .feat_ready   (feat_ready_mutant),
    .result_valid (result_valid_mutant),
    .result_data  (result_data_mutant)
  );

  logic [15:0][3:0][2:0] held_digits;

  for (genvar i = 0; i < 16; i++) begin : g_held
    ntd_booth_encode u_encode (
      .multiplier ({1'b0, u_original.previous_hidden_q[i]}),
      .digits     (held_digits[i])
    );
  end

  always_comb begin
    assume (!scan_en);
    assert (land_free_original == land_free_mutant);
    assert (feat_ready_original == feat_ready_mutant);
    assert (result_valid_original == result_valid_mutant);
    assert (result_data_original == result_data_mutant);
    if (u_original.capture_valid_q && u_original.capture_output_q)
      assert (u_original.digits_q == held_digits);
EOF
  sed 's/.*/    assert (u_original.& == u_mutant.&);/' "$work/register_names.txt" >> "$work/miter.sv"
  printf '  end\nendmodule\n' >> "$work/miter.sv"

  # --------------------------------------------------------------------------
  # Proof by induction
  # --------------------------------------------------------------------------
  # No sum in the lane is wider than 25 bits, so Yices serves. Four steps
  # cover two clock cycles, so every gate's latch has been open once.
  engine="smtbmc yices"
  limit=1800
  {
    printf '[options]\nmode prove\ndepth 4\nmulticlock on\n\n'
    printf '[engines]\nsmtbmc yices\n\n'
    printf '[script]\n'
    printf 'read_slang --top lane_miter %s original.sv mutant.sv miter.sv\n' "$lane_files"
    printf 'prep -top lane_miter\nflatten\nsetundef -zero -init\n\n'
    printf '[files]\n'
    printf '%s\n' $lane_files original.sv mutant.sv miter.sv
  } > "$work/proof.sby"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
status=0
(cd "$work" && timeout "$limit" sby -f proof.sby > sby.log 2>&1) || status=$?
verdict=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | sed 's/DONE (//')
cat "$work/substitution.txt"
if [ "$status" -eq 0 ] && [ "$verdict" = PASS ]; then
  if [ "$module" = ntd_activate ]; then
    echo "PASS mutant_proof/$mutant: equal to the original, unbounded ($engine)"
  else
    echo "PASS mutant_proof/$mutant: equal to the original from a zero start, by induction ($engine, $registers register variables)"
  fi
  exit 0
fi
echo "FAIL mutant_proof/$mutant: proof ended ${verdict:-without a verdict} (exit $status), see $work/sby.log"
grep -E 'summary: +(failed assertion|counterexample trace)' "$work/sby.log" || true
exit 1
