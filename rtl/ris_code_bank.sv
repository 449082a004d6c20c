module ris_code_bank (
  input  logic            chip_clk,
  input  logic            chip_rst_n,
  input  logic            test_mode,

  output logic [7:0]      stream_grant,
  input  logic [7:0]      stream_req,
  input  logic [7:0][9:0] stream_addr,
  output logic [7:0]      stream_data,
  output logic [7:0]      stream_data_valid,

  output logic [7:0]      prime_grant,
  input  logic [7:0]      prime_req,
  input  logic [7:0][9:0] prime_addr,
  output logic [7:0]      prime_data,
  output logic [7:0]      prime_data_valid,

  input  logic            code_req,
  input  logic            code_write,
  input  logic [9:0]      code_addr,
  input  logic [7:0]      code_wdata,
  output logic            code_ack,
  output logic [7:0]      code_rdata
);

  logic [3:0] slot;
  logic [2:0] stream_group;
  logic [2:0] prime_group;

  logic       bus_pending;
  logic       bus_write;
  logic [9:0] bus_addr;
  logic [7:0] bus_wdata;
  logic       bus_take;

  logic       port0_en;
  logic       port0_write;
  logic [9:0] port0_addr;
  logic [7:0] port0_wdata;
  logic [7:0] port0_rdata;
  logic       port1_en;
  logic [9:0] port1_addr;
  logic [7:0] port1_rdata;

  logic [2:0] stream_tag_valid;
  logic [2:0][2:0] stream_tag;
  logic [2:0] prime_tag_valid;
  logic [2:0][2:0] prime_tag;
  logic [2:0] bus_tag;
  logic [2:0] bus_read_tag;

  logic [7:0] port0_capture;
  logic [7:0] port1_capture;

  // slot schedule
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  assign stream_group = slot[2:0];
  assign prime_group  = slot[3:1];

  for (genvar g = 0; g < 8; g++) begin : g_grant
    assign stream_grant[g] = stream_group == 3'(g);
    assign prime_grant[g]  = slot[0] && prime_group == 3'(g);
  end

  // bus access waits for an even slot
  assign bus_take = bus_pending && !slot[0];

  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      bus_pending <= 1'b0;
    end else if (code_req) begin
      bus_pending <= 1'b1;
    end else if (bus_take) begin
      bus_pending <= 1'b0;
    end
  end

  always_ff @(posedge chip_clk) begin
    if (code_req) begin
      bus_write <= code_write;
      bus_addr  <= code_addr;
      bus_wdata <= code_wdata;
    end
  end

  // macro inputs registered next to the macro
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      port0_en    <= 1'b0;
      port0_write <= 1'b0;
      port1_en    <= 1'b0;
    end else begin
      port0_en    <= slot[0] ? prime_req[prime_group] : bus_pending;
      port0_write <= !slot[0] && bus_pending && bus_write;
      port1_en    <= stream_req[stream_group];
    end
  end

  always_ff @(posedge chip_clk) begin
    port0_addr  <= slot[0] ? prime_addr[prime_group] : bus_addr;
    port0_wdata <= bus_wdata;
    port1_addr  <= stream_addr[stream_group];
  end

  ris_sram_1024x8 u_sram (
    .clk        (chip_clk),
    .test_mode  (test_mode),
    .port0_en   (port0_en),
    .port0_write(port0_write),
    .port0_addr (port0_addr),
    .port0_wdata(port0_wdata),
    .port0_rdata(port0_rdata),
    .port1_en   (port1_en),
    .port1_addr (port1_addr),
    .port1_rdata(port1_rdata)
  );

  // read data is valid only after the falling edge, so it goes straight into flops
  always_ff @(posedge chip_clk) begin
    port0_capture <= port0_rdata;
    port1_capture <= port1_rdata;
  end

  // owner of each read, three cycles from request to captured data
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      stream_tag_valid <= '0;
      prime_tag_valid  <= '0;
      bus_tag          <= '0;
      bus_read_tag     <= '0;
    end else begin
      stream_tag_valid <= {stream_tag_valid[1:0], stream_req[stream_group]};
      prime_tag_valid  <= {prime_tag_valid[1:0], slot[0] && prime_req[prime_group]};
      bus_tag          <= {bus_tag[1:0], bus_take};
      bus_read_tag     <= {bus_read_tag[1:0], bus_take && !bus_write};
    end
  end

  always_ff @(posedge chip_clk) begin
    stream_tag <= {stream_tag[1:0], stream_group};
    prime_tag  <= {prime_tag[1:0], prime_group};
  end

  for (genvar g = 0; g < 8; g++) begin : g_valid
    assign stream_data_valid[g] = stream_tag_valid[2] && stream_tag[2] == 3'(g);
    assign prime_data_valid[g]  = prime_tag_valid[2] && prime_tag[2] == 3'(g);
  end

  assign stream_data = port1_capture;
  assign prime_data  = port0_capture;

  // bus completion
  always_ff @(posedge chip_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      code_ack   <= 1'b0;
      code_rdata <= '0;
    end else begin
      code_ack <= bus_tag[2];
      if (bus_read_tag[2]) begin
        code_rdata <= port0_capture;
      end
    end
  end

endmodule
