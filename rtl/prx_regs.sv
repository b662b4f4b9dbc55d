// Register port

module prx_regs #(
  parameter int MAP_PERIOD = 16
) (
  input  logic         rclk,
  // verilator lint_off SYNCASYNCNET
  input  logic         rrst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic         gclk,
  input  logic         scan_en,
  input  logic         grst_n,

  input  logic         reg_req,
  input  logic         reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         enable,
  output logic [7:0]   window_size,
  output logic [15:0]  base_token,
  output logic         base_load,
  output logic [5:0]   ras_credits,

  output logic         map_write,
  output logic [4:0]   map_word,
  output logic [31:0]  map_wdata,
  input  logic [31:0]  map_rdata,

  input  logic         idle,
  input  logic [127:0] drain_ptr,
  input  logic [7:0]   drop_dup,
  input  logic [7:0]   drop_late
);

  localparam int MAP_WORDS = MAP_PERIOD * MAP_PERIOD / 8;

  // Word addresses
  localparam logic [9:0] ADDR_CONTROL     = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h001;
  localparam logic [9:0] ADDR_WINDOW_SIZE = 10'h002;
  localparam logic [9:0] ADDR_BASE_TOKEN  = 10'h003;
  localparam logic [9:0] ADDR_RAS_CREDITS = 10'h004;
  localparam logic [9:0] ADDR_ERROR       = 10'h005;
  localparam logic [9:0] ADDR_MAP_PERIOD  = 10'h006;
  localparam logic [6:0] PAGE_DRAIN_PTR   = 7'b0000001;
  localparam logic [4:0] PAGE_MAP         = 5'b00010;

  // rclk side

  logic        req_level;
  logic        req_open;
  logic        ack_pulse;
  logic        ack_sync;
  logic        accept;
  logic        done;
  logic        rdata_clock;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] response;
  logic [31:0] read_data;
  logic        ack;

  // Bring the acknowledge over from gclk
  // It resets to 1, so that after an rclk reset the port waits for the gclk
  // side to drop the acknowledge of an abandoned access before it starts.
  prx_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Track the access on rclk edges
  // The holding registers keep their values through rrst_n, so their load
  // comes from this copy of the request, which the reset clears at an edge. A
  // load that the reset changed between edges could take part of a word.
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      req_open <= 1'b0;
    end else if (done) begin
      req_open <= 1'b0;
    end else if (accept) begin
      req_open <= 1'b1;
    end
  end

  // The port is free once the acknowledge of the last access has dropped
  assign accept = reg_req & ~req_open & ~ack_sync;
  assign done   = req_open & ack_sync;

  // Raise the request for gclk, drop it with the acknowledge
  // The request level clears asynchronously, because it powers up at random
  // and gclk may leave reset before rclk has run: a synchronous clear would
  // let the gclk side carry out a random access in that window.
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      req_level <= 1'b0;
    end else if (done) begin
      req_level <= 1'b0;
    end else if (accept) begin
      req_level <= 1'b1;
    end
  end

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      ack_pulse <= 1'b0;
    end else begin
      ack_pulse <= done;
    end
  end

  // Hold the access for the gclk side
  // No reset: gclk may still read them after an rclk reset.
  always_ff @(posedge rclk) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr[11:2];
      hold_wdata <= reg_wdata;
    end
  end

  // Capture read data with the acknowledge
  // No reset: it keeps its value until the next acknowledge, also through
  // rrst_n. A reset asserted before the edge must stop the load, so the load
  // follows req_level, which the reset clears at any phase of rclk. The gate's
  // latch alone samples it, so the word is taken whole or not at all.
  prx_clock_gate u_rdata_gate (
    .clk       (rclk),
    .enable    (req_level & ack_sync),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    reg_rdata <= hold_write ? 32'b0 : response;
  end

  // Drop the acknowledge as soon as the reset arrives
  assign reg_ack = ack_pulse & rrst_n;

  // gclk side

  logic       req_sync;
  logic       carry;
  logic       write_access;
  logic       hit_control;
  logic       hit_window_size;
  logic       hit_base_token;
  logic       hit_ras_credits;
  logic       hit_error;
  logic       hit_drain_ptr;
  logic       hit_map;
  logic       config_hit;
  logic       config_open;
  logic       config_busy;
  logic       window_bad;
  logic       credits_bad;
  logic       value_bad;
  logic [3:0] error_flags;
  logic [7:0] drop_source;
  logic [3:0] flag_set;
  logic [3:0] flag_clear;
  logic [7:0] source_clear;

  // Bring the request over from rclk
  // No reset: a forced 0 would drop the acknowledge of a finished access and repeat it.
  prx_sync u_req_sync (
    .clk   (gclk),
    .rst_n (1'b1),
    .d     (req_level),
    .q     (req_sync)
  );

  // Carry out one access per request, never in reset
  assign carry = req_sync & ~ack & grst_n;

  // Raise and drop the acknowledge
  // No reset: in a gclk reset it may fall but never rise, so no access is lost or repeated.
  always_ff @(posedge gclk) begin
    ack <= req_sync & (ack | grst_n);
  end

  // Decode the held address
  assign hit_control     = hold_addr == ADDR_CONTROL;
  assign hit_window_size = hold_addr == ADDR_WINDOW_SIZE;
  assign hit_base_token  = hold_addr == ADDR_BASE_TOKEN;
  assign hit_ras_credits = hold_addr == ADDR_RAS_CREDITS;
  assign hit_error       = hold_addr == ADDR_ERROR;
  assign hit_drain_ptr   = hold_addr[9:3] == PAGE_DRAIN_PTR;
  assign hit_map         = (hold_addr[9:5] == PAGE_MAP) && ({1'b0, hold_addr[4:0]} < 6'(MAP_WORDS));

  assign map_word  = hold_addr[4:0];
  assign map_wdata = hold_wdata;

  // Check configuration writes and values
  assign write_access = carry & hold_write;
  assign config_hit   = hit_base_token | hit_ras_credits | hit_map;
  assign config_open  = ~enable & idle;
  assign config_busy  = write_access & config_hit & ~config_open;
  assign window_bad   = (hold_wdata[7:0] == 8'd0) || (hold_wdata[7:0] > 8'd128);
  assign credits_bad  = hold_wdata[5:0] < 6'd2;
  assign value_bad    = write_access & ((hit_window_size & window_bad) | (hit_ras_credits & credits_bad));

  // Control registers
  always_ff @(posedge gclk) begin
    if (!grst_n) begin
      enable      <= 1'b0;
      window_size <= 8'd128;
      base_token  <= 16'd0;
      base_load   <= 1'b0;
      ras_credits <= 6'd8;
      map_write   <= 1'b0;
    end else begin
      base_load <= write_access & hit_base_token & config_open;
      map_write <= write_access & hit_map & config_open;
      if (write_access && hit_control) begin
        enable <= hold_wdata[0];
      end
      if (write_access && hit_window_size && !window_bad) begin
        window_size <= hold_wdata[7:0];
      end
      if (write_access && hit_base_token && config_open) begin
        base_token <= hold_wdata[15:0];
      end
      if (write_access && hit_ras_credits && config_open && !credits_bad) begin
        ras_credits <= hold_wdata[5:0];
      end
    end
  end

  // Sticky errors, set wins over clear
  assign flag_set     = {value_bad, config_busy, |drop_late, |drop_dup};
  assign flag_clear   = (write_access & hit_error) ? hold_wdata[3:0] : 4'b0;
  assign source_clear = (write_access & hit_error) ? hold_wdata[15:8] : 8'b0;

  always_ff @(posedge gclk) begin
    if (!grst_n) begin
      error_flags <= 4'b0;
      drop_source <= 8'b0;
    end else begin
      error_flags <= (error_flags & ~flag_clear) | flag_set;
      drop_source <= (drop_source & ~source_clear) | drop_dup | drop_late;
    end
  end

  // Select read data
  always_comb begin
    read_data = 32'b0;
    if (hit_drain_ptr) begin
      read_data[15:0] = drain_ptr[16*hold_addr[2:0] +: 16];
    end
    if (hit_map) begin
      read_data = map_rdata;
    end
    case (hold_addr)
      ADDR_CONTROL:     read_data[0]    = enable;
      ADDR_STATUS:      read_data[0]    = idle;
      ADDR_WINDOW_SIZE: read_data[7:0]  = window_size;
      ADDR_BASE_TOKEN:  read_data[15:0] = base_token;
      ADDR_RAS_CREDITS: read_data[5:0]  = ras_credits;
      ADDR_ERROR:       read_data[15:0] = {drop_source, 4'b0, error_flags};
      ADDR_MAP_PERIOD:  read_data[4:0]  = 5'(MAP_PERIOD);
      default:          ;
    endcase
  end

  // Load the response in every cycle in which a read waits
  // No reset: a read crossing back keeps its data through a gclk reset. The
  // load leaves grst_n out, because grst_n asserts at any phase of gclk and
  // reaches ack and this register at different times. Whichever side of an
  // edge ack sees the reset on, the read that it acknowledges is loaded.
  always_ff @(posedge gclk) begin
    if (req_sync && !ack && !hold_write) begin
      response <= read_data;
    end
  end

endmodule
