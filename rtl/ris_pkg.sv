package ris_pkg;

  typedef struct packed {
    logic        blank_en;
    logic        whole_seg;
    logic        notch_en;
    logic        adapt_en;
    logic        active_set;
    logic [7:0]  group_en;
    logic [14:0] chip_thr;
    logic [7:0]  ratio;
    logic [20:0] floor_min;
    logic [4:0]  mu;
    logic [3:0]  miss_limit;
  } ris_config_t;

  localparam ris_config_t CONFIG_RESET = '{
    blank_en:   1'b1,
    whole_seg:  1'b1,
    notch_en:   1'b1,
    adapt_en:   1'b1,
    active_set: 1'b0,
    group_en:   8'hff,
    chip_thr:   15'h1000,
    ratio:      8'h68,
    floor_min:  21'h100,
    mu:         5'd20,
    miss_limit: 4'd4
  };

  typedef struct packed {
    logic [15:0]      seq;
    logic [15:0]      dropped;
    logic [7:0]       detect;
    logic [9:0]       masked;
    logic [15:0]      aborted;
    logic [7:0]       locks;
    logic [7:0]       losses;
    logic [20:0]      floor_level;
    logic [7:0]       tracking;
    logic [7:0][2:0]  code;
    logic [7:0][8:0]  phase;
    logic [7:0][20:0] peak;
  } ris_report_t;

endpackage
