module ris_buffer (
  input  logic        chip_clk,
  input  logic        chip_rst_n,
  input  logic        test_mode,

  input  logic        write_en,
  input  logic [8:0]  write_index,
  input  logic        write_bank,
  input  logic [95:0] write_data,
  input  logic        period_done,

  output logic        lookup_valid,
  output logic        lookup_start,
  output logic [8:0]  lookup_index,
  output logic        lookup_bank,

  output logic        read_valid,
  output logic        read_start,
  output logic [95:0] read_data
);

  // read address of chip k is issued RELEASE cycles after its ingress cycle,
  // so the release starts RELEASE - 511 cycles after period_done
  localparam int RELEASE = 516;
  localparam int WAIT    = RELEASE - 512;

  logic [WAIT:1]   done_line;
  logic [WAIT:1]   done_bank;

  logic [1:0]      read_en;
  logic [8:0]      read_addr;
  logic            read_first;

  logic [1:0]      macro_en;
  logic            macro_first;
  logic [8:0]      macro_addr;

  logic [5:0][31:0] macro_data;
  logic [5:0][31:0] capture_data;
  logic             capture_valid;
  logic             capture_bank;

  // write port
  for (genvar m = 0; m < 6; m++) begin : g_macro
    ris_sram_512x32 u_sram (
      .clk       (chip_clk),
      .test_mode (test_mode),
      .write_en  (write_en & (write_bank == 1'(m / 3))),
      .write_addr(write_index),
      .write_data(write_data[32*(m%3) +: 32]),
      .read_en   (read_en[m/3]),
      .read_addr (read_addr),
      .read_data (macro_data[m])
    );
  end

  // release schedule
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      done_line <= '0;
      done_bank <= '0;
    end else begin
      done_line <= {done_line[WAIT-1:1], period_done};
      done_bank <= {done_bank[WAIT-1:1], write_bank};
    end
  end

  // read address
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      read_en    <= 2'b00;
      read_addr  <= 9'd0;
      read_first <= 1'b0;
    end else if (done_line[WAIT]) begin
      read_en    <= done_bank[WAIT] ? 2'b10 : 2'b01;
      read_addr  <= 9'd0;
      read_first <= 1'b1;
    end else begin
      if (read_addr == 9'd511) begin
        read_en <= 2'b00;
      end
      read_addr  <= read_addr + 9'd1;
      read_first <= 1'b0;
    end
  end

  // macro cycle
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      macro_en    <= 2'b00;
      macro_first <= 1'b0;
      macro_addr  <= 9'd0;
    end else begin
      macro_en    <= read_en;
      macro_first <= read_first;
      macro_addr  <= read_addr;
    end
  end

  // read data capture
  // Only a clock gate stands in front of these flops, since dout1 is valid
  // only after the falling edge. Each bank's flops are clocked in the
  // cycles after its read, because a port that is not read keeps its
  // output, so they took the same word again in every other cycle.
  for (genvar b = 0; b < 2; b++) begin : g_capture
    logic capture_clk;

    ris_clock_gate u_capture_gate (
      .clk        (chip_clk),
      .enable     (macro_en[b]),
      .test_enable(test_mode),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_data[3*b +: 3] <= macro_data[3*b +: 3];
    end
  end

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      capture_valid <= 1'b0;
      lookup_start  <= 1'b0;
      lookup_index  <= 9'd0;
      capture_bank  <= 1'b0;
    end else begin
      capture_valid <= |macro_en;
      lookup_start  <= macro_first;
      lookup_index  <= macro_addr;
      capture_bank  <= macro_en[1];
    end
  end

  assign lookup_valid = capture_valid;
  assign lookup_bank  = capture_bank;

  // bank select
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      read_valid <= 1'b0;
      read_start <= 1'b0;
    end else begin
      read_valid <= capture_valid;
      read_start <= lookup_start;
    end
  end

  always_ff @(posedge chip_clk) begin
    read_data <= capture_bank ? {capture_data[5], capture_data[4], capture_data[3]}
                              : {capture_data[2], capture_data[1], capture_data[0]};
  end

endmodule
