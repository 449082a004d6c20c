module ris_csa_tree #(
  parameter int OPERANDS = 3,
  parameter int WIDTH    = 8,
  parameter int RESULTS  = 2
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operands,
  output logic [RESULTS-1:0][WIDTH-1:0]  results
);

  function automatic int level_rows(int level);
    int count;
    count = OPERANDS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    for (int l = 0; l < OPERANDS; l++) begin
      if (level_rows(levels) > RESULTS) begin
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // reduction levels
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = level_rows(l);
    logic [WIDTH-1:0] rows [COUNT];
    if (l == 0) begin : g_first
      for (genvar k = 0; k < OPERANDS; k++) begin : g_copy
        assign rows[k] = operands[k];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = level_rows(l - 1);
      for (genvar k = 0; k < PREVIOUS / 3; k++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[l-1].rows[3*k];
        assign b = g_level[l-1].rows[3*k+1];
        assign c = g_level[l-1].rows[3*k+2];
        assign rows[2*k]   = a ^ b ^ c;
        assign rows[2*k+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                              | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end
      for (genvar k = 0; k < PREVIOUS % 3; k++) begin : g_pass
        assign rows[2*(PREVIOUS/3)+k] = g_level[l-1].rows[3*(PREVIOUS/3)+k];
      end
    end
  end

  for (genvar k = 0; k < RESULTS; k++) begin : g_result
    assign results[k] = g_level[LEVELS].rows[k];
  end

endmodule
