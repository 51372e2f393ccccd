// ============================================================================
// ntd_csa_tree.sv : carry-save tree reducing rows to a few
// ============================================================================
module ntd_csa_tree #(
  parameter int ROWS     = 3,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH    = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  // One level of three-to-two adders, then the rest of the tree below it
  if (ROWS <= OUT_ROWS) begin : g_done
    assign reduced = rows;
  end else begin : g_level
    localparam int GROUPS = ROWS / 3;
    localparam int LEFT   = ROWS % 3;
    localparam int NEXT   = ROWS - GROUPS;

    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    // Rows left out of a group lead the next level, so that no row waits
    // two levels. Callers list rows that arrive early first.
    for (genvar i = 0; i < LEFT; i++) begin : g_pass
      assign next_rows[i] = rows[3*GROUPS+i];
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      ntd_csa #(
        .WIDTH (WIDTH)
      ) u_csa (
        .a     (rows[3*g]),
        .b     (rows[3*g+1]),
        .c     (rows[3*g+2]),
        .sum   (next_rows[LEFT+2*g]),
        .carry (next_rows[LEFT+2*g+1])
      );
    end

    ntd_csa_tree #(
      .ROWS     (NEXT),
      .OUT_ROWS (OUT_ROWS),
      .WIDTH    (WIDTH)
    ) u_rest (
      .rows    (next_rows),
      .reduced (reduced)
    );
  end

endmodule
