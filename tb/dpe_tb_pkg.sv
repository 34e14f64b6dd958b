// Testbench definitions

package dpe_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_FRAME      = 12'h00C;
  localparam logic [11:0] REG_EM_CFG     = 12'h010;
  localparam logic [11:0] REG_TBL_ADDR   = 12'h020;
  localparam logic [11:0] REG_TBL_DATA   = 12'h024;
  localparam logic [11:0] REG_PERF_CLEAR = 12'h030;

  function automatic logic [11:0] reg_perf_pops(int q);
    return 12'(12'h040 + 16 * q);
  endfunction

  function automatic logic [11:0] reg_perf_span(int q);
    return 12'(12'h044 + 16 * q);
  endfunction

  function automatic logic [11:0] reg_perf_lat(int q);
    return 12'(12'h048 + 16 * q);
  endfunction

  function automatic logic [11:0] reg_ovf(int q);
    return 12'(12'h04C + 16 * q);
  endfunction

  function automatic logic [11:0] reg_clk_lat(int g);
    return 12'(12'h080 + 4 * g);
  endfunction

  // register values
  localparam logic [31:0] ID_VALUE      = 32'h4450_4503;
  localparam logic [31:0] EM_CFG_RESET  = 32'h0080_0308;
  localparam logic [31:0] CTRL_MASK     = 32'h0000_003F;
  localparam logic [31:0] EM_CFG_MASK   = 32'h03FF_07FF;
  localparam logic [31:0] TBL_ADDR_MASK = 32'h0000_3FFF;
  localparam logic [31:0] CLK_LAT_MASK  = 32'h0FFF_0FFF;

  // STATUS fields
  localparam int STATUS_OPEN     = 0;
  localparam int STATUS_SWEEP    = 1;
  localparam int STATUS_FULL     = 2;
  localparam int STATUS_CLEARING = 3;
  localparam int STATUS_QUAD_RUN = 4;
  localparam int STATUS_TDC_RUN  = 8;
  localparam int STATUS_RO_RUN   = 9;

  // TBL_ADDR fields
  function automatic logic [31:0] tbl_addr(bit shape, bit all, int q, int index);
    return (32'(shape) << 13) | (32'(all) << 12) | (32'(q & 3) << 10) | 32'(index & 1023);
  endfunction

  // what a timestamp counts for, and how its pixel is compared
  typedef enum logic [1:0] {COUNT_NONE, COUNT_EXACT, COUNT_MAYBE} count_t;
  typedef enum logic [1:0] {CHECK_EXACT, CHECK_MASK, CHECK_EITHER} check_t;

  typedef struct {
    bit     to_model;
    count_t count;
    check_t check;
    bit     fresh;
  } fate_t;

  localparam fate_t FATE_FRAME   = '{1'b1, COUNT_EXACT, CHECK_EXACT, 1'b0};
  localparam fate_t FATE_OUTSIDE = '{1'b0, COUNT_EXACT, CHECK_EXACT, 1'b0};
  localparam fate_t FATE_LOSSY   = '{1'b0, COUNT_EXACT, CHECK_MASK, 1'b0};
  localparam fate_t FATE_FLUSH   = '{1'b0, COUNT_MAYBE, CHECK_MASK, 1'b1};
  localparam fate_t FATE_IGNORED = '{1'b0, COUNT_NONE, CHECK_EXACT, 1'b1};
  localparam fate_t FATE_EITHER  = '{1'b0, COUNT_MAYBE, CHECK_EITHER, 1'b1};
  localparam fate_t FATE_UNKNOWN = '{1'b0, COUNT_MAYBE, CHECK_MASK, 1'b1};
  localparam fate_t FATE_BACKLOG = '{1'b0, COUNT_MAYBE, CHECK_MASK, 1'b0};
  localparam fate_t FATE_FLUSHED = '{1'b0, COUNT_NONE, CHECK_EXACT, 1'b0};
  localparam fate_t FATE_SETTING = '{1'b0, COUNT_EXACT, CHECK_EITHER, 1'b0};

  typedef struct {
    bit          valid;
    logic [9:0]  pixel;
    logic [13:0] t;
    bit          own_time;
    bit          own_fate;
    fate_t       fate;
  } ts_item_t;

  // payload order: rows 0 to 63, left quadrant then right one
  function automatic int beat_quadrant(int b);
    return ((b / 32) >= 32 ? 2 : 0) + ((b % 32) >= 16 ? 1 : 0);
  endfunction

  function automatic int beat_word(int b);
    return ((b / 32) % 32) * 16 + (b % 16);
  endfunction

  // stimulus generator, independent of the simulator's seed
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b);
    logic [31:0] h;
    h = a * 32'h9E37_79B1 ^ (b + 32'h7F4A_7C15);
    h ^= h >> 15;
    h *= 32'h85EB_CA6B;
    h ^= h >> 13;
    return h;
  endfunction

endpackage
