// grebe-ccu shared definitions

package ccu_pkg;

  // sizing
  localparam int DESTS_PER_SLICE = 192;
  localparam int SLICES          = 4;
  localparam int LOCAL_W         = 8;
  localparam int DEST_W          = 10;
  localparam int VCS             = 8;
  localparam int VC_W            = 3;

  // time base and calendar
  localparam int SLOT_W          = 16;
  localparam int WHEEL_SLOTS     = 512;
  localparam int WHEEL_W         = 9;
  localparam int SLOT_ENTRIES    = 5;
  localparam int CYCLE_W         = 32;
  localparam int MAX_OFFSET      = 511;

  // SRAM clear sweep after a core reset
  localparam int SWEEP_CYCLES    = 128;

  // feedback record from the receive layer, bit positions
  localparam int MARK_DEST_LSB   = 0;
  localparam int MARK_CE_BIT     = 10;
  localparam int MARK_TX_TS_LSB  = 11;
  localparam int MARK_RX_TS_LSB  = 35;
  localparam int TS_W            = 24;

  // acknowledgment from the receive layer, bit positions
  localparam int ACK_DEST_LSB    = 0;
  localparam int ACK_BYTES_LSB   = 10;
  localparam int BYTES_W         = 20;

  // records as carried from the top to a slice: {rx_ts, tx_ts, ce, local}
  localparam int SLICE_MARK_W    = 57;
  // {bytes, local}
  localparam int SLICE_ACK_W     = 28;

  // credits
  localparam int SLICE_QUEUE_DEPTH = 8;
  localparam int SCHED_QUEUE_DEPTH = 4;

  // scheduler message kinds on sched_out_kind
  localparam logic KIND_INSERT     = 1'b0;
  localparam logic KIND_RESCHEDULE = 1'b1;

  // rate word fields
  localparam int RATE_LSB        = 0;
  localparam int RATE_W          = 12;
  localparam int GAP_LSB         = 12;
  localparam int GAP_W           = 13;
  localparam int ALPHA_LSB       = 25;
  localparam int ALPHA_W         = 8;
  localparam int RTT_LSB         = 33;
  localparam int RTT_W           = 10;
  localparam int DEP_LSB         = 43;
  localparam int DEP_W           = 16;
  localparam int LAST_INC_LSB    = 59;
  localparam int LAST_INC_W      = 5;
  localparam int RATE_MIN        = 8;
  localparam int RATE_MAX        = 4095;
  localparam int GAP_DIVIDEND    = 65535;

  // window word fields
  localparam int INFLIGHT_LSB    = 0;
  localparam int INFLIGHT_W      = 21;
  localparam int LIMIT_LSB       = 21;
  localparam int LIMIT_W         = 20;
  localparam int OPEN_BIT        = 41;
  localparam int FLIT_BYTES      = 256;

  // register ring frame
  localparam int RING_W          = 48;
  localparam int FRAME_KIND_LSB  = 46;
  localparam int FRAME_ERROR_BIT = 45;
  localparam int FRAME_NODE_LSB  = 42;
  localparam int FRAME_ADDR_LSB  = 32;
  localparam int REG_ADDR_W      = 10;
  localparam int REG_DATA_W      = 32;

  localparam logic [1:0] FRAME_READ_REQ  = 2'd0;
  localparam logic [1:0] FRAME_WRITE_REQ = 2'd1;
  localparam logic [1:0] FRAME_READ_RSP  = 2'd2;
  localparam logic [1:0] FRAME_WRITE_RSP = 2'd3;

  localparam logic [2:0] NODE_TOP    = 3'd0;
  localparam logic [2:0] NODE_SLICE0 = 3'd1;
  localparam logic [2:0] NODE_SCHED  = 3'd5;

  // top registers
  localparam logic [9:0] TOP_ID         = 10'h000;
  localparam logic [9:0] TOP_STATUS     = 10'h001;
  localparam logic [9:0] TOP_DROP_COUNT = 10'h002;

  // slice registers
  localparam logic [9:0] SLICE_ID           = 10'h000;
  localparam logic [9:0] SLICE_STATUS       = 10'h001;
  localparam logic [9:0] SLICE_AI_STEP      = 10'h002;
  localparam logic [9:0] SLICE_PERIOD_SHIFT = 10'h003;
  localparam logic [9:0] SLICE_DELAY_TARGET = 10'h004;
  localparam logic [9:0] SLICE_DEST_RATE    = 10'h005;
  localparam logic [9:0] SLICE_DEST_LIMIT   = 10'h006;
  localparam logic [9:0] SLICE_DEST_CTRL    = 10'h007;
  localparam logic [9:0] SLICE_STAMP_LOCAL  = 10'h008;
  localparam logic [9:0] SLICE_STAMP_TIME   = 10'h009;
  localparam logic [9:0] SLICE_PROBE_SELECT = 10'h00a;
  localparam logic [9:0] SLICE_PROBE_LOW    = 10'h00b;
  localparam logic [9:0] SLICE_PROBE_HIGH   = 10'h00c;
  localparam logic [9:0] SLICE_PROBE_FLAGS  = 10'h00d;

  // scheduler registers
  localparam logic [9:0] SCHED_ID          = 10'h000;
  localparam logic [9:0] SCHED_STATUS      = 10'h001;
  localparam logic [9:0] SCHED_SLOT_CYCLES = 10'h002;
  localparam logic [9:0] SCHED_START       = 10'h003;
  localparam logic [9:0] SCHED_STAMP_DEST  = 10'h004;
  localparam logic [9:0] SCHED_STAMP_TIME  = 10'h005;
  localparam logic [9:0] SCHED_TIME_NOW    = 10'h006;
  localparam logic [9:0] SCHED_INIT_CREDIT = 10'h008;
  localparam logic [9:0] SCHED_CREDIT      = 10'h010;

  // identification values
  localparam logic [31:0] ID_TOP   = 32'h4343_5500;
  localparam logic [31:0] ID_SLICE = 32'h4343_5510;
  localparam logic [31:0] ID_SCHED = 32'h4343_5520;

  // register reset values
  localparam logic [7:0]  AI_STEP_RESET      = 8'd16;
  localparam logic [3:0]  PERIOD_SHIFT_RESET = 4'd6;
  localparam logic [9:0]  DELAY_TARGET_RESET = 10'd1023;
  localparam logic [11:0] DEST_RATE_RESET    = 12'd4095;
  localparam logic [19:0] DEST_LIMIT_RESET   = 20'd65536;
  localparam logic [3:0]  SLOT_CYCLES_RESET  = 4'd2;
  localparam logic [7:0]  INIT_CREDIT_RESET  = 8'd32;

  // scan chains: 0 to 3 on core_clk, 4 on ring_clk
  localparam int SCAN_CHAINS = 5;

endpackage
