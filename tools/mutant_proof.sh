#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh : equivalence proof of an activation, lane or fetch mutant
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
# (operand_skip_start). The fetch mutants hold the reset term of the
# codebook bank enable at 1, with and without the rule that no codebook
# write falls on an edge in reset (bank_enable_reset and
# bank_enable_reset_write), and give the banks an edge while the stall holds
# them (bank_enable_stall).
reset_write=excluded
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
  bank_enable_reset)
    module=ntd_cb_fetch
    original='= rst_n \& (bank_write\[b\] | cb_read_en\[b\]);'
    replacement="= 1'b1 \& (bank_write[b] | cb_read_en[b]);"
    ;;
  bank_enable_reset_write)
    module=ntd_cb_fetch
    original='= rst_n \& (bank_write\[b\] | cb_read_en\[b\]);'
    replacement="= 1'b1 \& (bank_write[b] | cb_read_en[b]);"
    reset_write=allowed
    ;;
  bank_enable_stall)
    module=ntd_cb_fetch
    original='= rst_n \& (bank_write\[b\] | cb_read_en\[b\]);'
    replacement='= rst_n \& (bank_write[b] | cb_read_en[b] | stall);'
    ;;
  *)
    echo "unknown mutant $mutant (select_low, select_high, sign_flip, operand_reload, operand_skip_start," \
         "bank_enable_reset, bank_enable_reset_write, bank_enable_stall)" >&2
    exit 2
    ;;
esac
source_file=rtl/$module.sv

rm -rf "$work"
mkdir -p "$work"

# Both copies come from the RTL, renamed so that the miter can hold both.
sed "s/^module $module\( (\|\$\)/module ${module}_original\1/" "$source_file" > "$work/original.sv"
sed -e "s/^module $module\( (\|\$\)/module ${module}_mutant\1/" \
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
elif [ "$module" = ntd_cb_fetch ]; then
  # --------------------------------------------------------------------------
  # Proof model of the codebook macro
  # --------------------------------------------------------------------------
  # The model keeps the ports and edges of the simulation model, which
  # loads rd_out at every edge of its gated clock, because ce_in is tied
  # high. The word read at an edge is a free input of the miter, common to
  # both copies, in place of the stored word. A free word covers any stored
  # word, and both copies read the same address at the same edge, so one
  # common word is sound while both memories hold the same words. The miter
  # checks that below.
  cat > "$work/macro_model.sv" <<'EOF'
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [63:0] read_word;
  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= read_word;
    else
      rd_out <= 'x;
  end
endmodule
EOF
  fetch_files="ntd_pkg.sv icg_model.sv ntd_clock_gate.sv macro_model.sv ntd_sram_256x64.sv ntd_bank_arb.sv"
  for file in ntd_pkg.sv ntd_sram_256x64.sv ntd_bank_arb.sv; do
    cp "rtl/$file" "$work/$file"
  done

  # --------------------------------------------------------------------------
  # Fetch miter
  # --------------------------------------------------------------------------
  # One bank arbiter drives both copies, as in the block, because its
  # rounds decide which banks a landed corner reads. Its inputs and the
  # configuration writes are free. scan_en is held at 0, because the RTL
  # has no scan path and in the shift mode the chains replace every
  # register's function. Unless the mutant allows it, no codebook write is
  # pending at an edge in reset.
  if [ "$reset_write" = excluded ]; then
    reset_rule='    assume (rst_n || !cfg_cb_write);'
  else
    reset_rule='    // A codebook write may be pending at an edge in reset'
  fi
  cat > "$work/miter.sv" <<EOF
module fetch_miter
  import ntd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         stall,
  input  logic                         cfg_cb_write,
  input  logic [2:0]                   cfg_cb_sram,
  input  logic [7:0]                   cfg_cb_addr,
  input  logic [CB_WORD_BITS-1:0]      cfg_cb_data,
  input  logic                         e2_valid,
  input  logic [7:0][INDEX_BITS-1:0]   e2_index,
  input  logic                         e2_conflict,
  input  logic [TAG_BITS-1:0]          e2_tag,
  input  logic [LANE_ID_BITS-1:0]      e2_lane,
  input  logic [7:0][7:0]              e3_weight,
  input  logic [7:0][CB_WORD_BITS-1:0] read_word
);
  logic [7:0]                   cb_read_en;
  logic [7:0][7:0]              cb_read_addr;
  logic                         round_issue;
  logic                         round_repeat;
  logic [7:0]                   round_served;
  logic [7:0][1:0]              e3_corner_bank;
  logic                         fetch_conflict;

  ntd_bank_arb u_arb (.*);

  logic [LANES-1:0]             land_load_original;
  logic [LANES-1:0]             land_load_mutant;
  logic [7:0][CB_WORD_BITS-1:0] land_word_original;
  logic [7:0][CB_WORD_BITS-1:0] land_word_mutant;
  logic [7:0][7:0]              land_weight_original;
  logic [7:0][7:0]              land_weight_mutant;
  logic [TAG_BITS-1:0]          land_tag_original;
  logic [TAG_BITS-1:0]          land_tag_mutant;

  ntd_cb_fetch_original u_original (
    .*,
    .land_load   (land_load_original),
    .land_word   (land_word_original),
    .land_weight (land_weight_original),
    .land_tag    (land_tag_original)
  );

  ntd_cb_fetch_mutant u_mutant (
    .*,
    .land_load   (land_load_mutant),
    .land_word   (land_word_mutant),
    .land_weight (land_weight_mutant),
    .land_tag    (land_tag_mutant)
  );

  // Outputs
  always_comb begin
    assume (!scan_en);
$reset_rule
    assert (land_load_original == land_load_mutant);
    assert (land_word_original == land_word_mutant);
    assert (land_weight_original == land_weight_mutant);
    assert (land_tag_original == land_tag_mutant);
  end

  // Memory words
  // Each copy writes a bank at an edge of its gate with the write high.
  // Address and word are compared too, so equal write edges keep equal
  // memories.
  logic [7:0] original_wrote;
  logic [7:0] mutant_wrote;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign u_original.g_bank[b].u_sram.u_macro.read_word = read_word[b];
    assign u_mutant.g_bank[b].u_sram.u_macro.read_word   = read_word[b];

    always_ff @(posedge clk) begin
      original_wrote[b] <= u_original.g_bank[b].u_sram.u_gate.u_icg.enable_latched & u_original.bank_write[b];
      mutant_wrote[b]   <= u_mutant.g_bank[b].u_sram.u_gate.u_icg.enable_latched & u_mutant.bank_write[b];
    end
  end

  always_comb begin
    assert (original_wrote == mutant_wrote);
    assert (u_original.bank_addr == u_mutant.bank_addr);
    assert (u_original.cfg_cb_data == u_mutant.cfg_cb_data);
  end

  // Induction strength
  // Every register of the module is equal in both copies but the bank
  // outputs. A bank output that a landed corner reads (direct set) is
  // equal too, because the round that set direct also read that bank.
  always_comb begin
    assert (u_original.direct == u_mutant.direct);
    assert (u_original.e3_valid == u_mutant.e3_valid);
    assert (u_original.e4_valid == u_mutant.e4_valid);
    assert (u_original.e3_tag == u_mutant.e3_tag);
    assert (u_original.e3_lane == u_mutant.e3_lane);
    assert (u_original.e4_lane == u_mutant.e4_lane);
    assert (u_original.capture_word == u_mutant.capture_word);
    for (int c = 0; c < 8; c++) begin
      if (u_original.direct[c])
        assert (u_original.bank_rdata[4 * (c / 4) + int'(u_arb.held_bank[c])]
                == u_mutant.bank_rdata[4 * (c / 4) + int'(u_arb.held_bank[c])]);
    end
  end
endmodule
EOF

  # --------------------------------------------------------------------------
  # Proof by induction
  # --------------------------------------------------------------------------
  # The module has no sum, so Yices serves. Four steps cover two clock
  # cycles, so every gate's latch has been open once.
  engine="smtbmc yices"
  limit=1800
  {
    printf '[options]\nmode prove\ndepth 4\nmulticlock on\n\n'
    printf '[engines]\nsmtbmc yices\n\n'
    printf '[script]\n'
    printf 'read_slang --top fetch_miter %s original.sv mutant.sv miter.sv\n' "$fetch_files"
    printf 'prep -top fetch_miter\nflatten\nsetundef -zero -init\n\n'
    printf '[files]\n'
    printf '%s\n' $fetch_files original.sv mutant.sv miter.sv
  } > "$work/proof.sby"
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
  elif [ "$module" = ntd_cb_fetch ]; then
    echo "PASS mutant_proof/$mutant: equal to the original from a zero start, by induction ($engine," \
         "scan_en low, codebook write in reset $reset_write)"
  else
    echo "PASS mutant_proof/$mutant: equal to the original from a zero start, by induction ($engine, $registers register variables)"
  fi
  exit 0
fi
echo "FAIL mutant_proof/$mutant: proof ended ${verdict:-without a verdict} (exit $status), see $work/sby.log"
grep -E 'summary: +(failed assertion|counterexample trace)' "$work/sby.log" || true
exit 1
