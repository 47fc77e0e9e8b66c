// =============================================================================
// csu_cmd_parse.sv : command packet parser and configuration writes
// =============================================================================
module csu_cmd_parse
  import csu_pkg::*;
(
  // clock, reset, test
  input  logic                clk,           // compute clock
  input  logic                rst_n,         // synchronous reset, active low
  input  logic                scan_en,       // clock gate test enable
  // command FIFO
  input  logic                rd_valid,      // FIFO word valid
  output logic                rd_ready,      // FIFO word taken
  input  logic [63:0]         rd_data,       // FIFO word
  input  logic                rd_flush,      // FIFO read side in reset or flush
  // sequencer handshake
  output logic                cfg_req,       // configuration packet waits or applies
  input  logic                cfg_grant,     // configuration granted
  output logic                arm_we,        // arm, one cycle while granted
  output logic [15:0]         arm_count,     // pulse count, 0 for no limit
  output logic                arm_clear,     // clear-state for the next window
  // steering tables
  output logic                steer_we,      // steering word write
  output logic [9:0]          steer_index,   // bank at 9:8, address at 7:0
  output logic [127:0]        steer_wdata,   // steering word
  // pole table
  output logic                pole_we,       // pole write
  output logic [4:0]          pole_angle,    // angle
  output logic [23:0]         pole_data,     // c_I at 23:12, c_Q at 11:0
  // noise seeds
  output logic [LANES-1:0]    seed_we,       // seed write, one per lane
  output logic [63:0]         seed_data,     // seed, zero already replaced
  // channel gains
  output logic [CHANNELS-1:0] gain_we,       // gain write, one per channel
  output logic [37:0]         gain_data      // shift, gain I, gain Q
);

  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [2:0] {
    ST_HEADER,     // wait for a header word
    ST_SKIP,       // drop the payload of an unknown opcode
    ST_REQUEST,    // wait for the grant
    ST_PAYLOAD,    // apply payload words
    ST_FINISH,     // last write in progress
    ST_ARM         // arm pulse
  } parse_state_t;

  parse_state_t  state;
  parse_state_t  state_next;

  // input register
  logic          word_valid;
  logic [63:0]   word;
  logic          word_load;
  logic          word_take;
  logic          word_clk;
  logic          read_stop;
  logic          parse_clear;

  // header fields of the word register
  logic          word_sync;
  logic [7:0]    word_opcode;
  logic          word_config;

  // packet registers
  logic [7:0]    opcode;
  logic [15:0]   index;
  logic          clear_flag;
  logic [15:0]   remaining;
  logic          steer_half;
  logic          header_load;
  logic          payload_take;
  logic          payload_last;
  logic          packet_clk;
  logic          packet_enable;

  // writes
  logic          write_steer;
  logic          write_pole;
  logic          write_seed;
  logic          write_gain;
  logic          write_any;
  logic          seed_lane_ok;
  logic [63:0]   seed_value;
  logic [9:0]    write_index;
  logic [127:0]  write_data;
  logic [63:0]   data_high;
  logic [63:0]   data_low;
  logic          data_high_load;
  logic          data_low_load;
  logic          data_high_clk;
  logic          data_low_clk;
  logic          steer_write;
  logic          pole_write;
  logic          seed_write;
  logic          gain_write;
  logic          arm_write;

  // ===========================================================================
  // Input register
  // ===========================================================================

  // The FIFO word is captured with no logic in front of it, so that every
  // decision below is made on a clk register. Reading stops from the header
  // of a configuration packet until its grant, so that a waiting packet
  // leaves its payload in the FIFO.
  assign read_stop = (state == ST_REQUEST) | (header_load & word_config);
  assign word_load = rd_valid & rd_ready;
  assign rd_ready  = (~word_valid | word_take) & ~read_stop;

  csu_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .clk_gated (word_clk)
  );

  // word store
  always_ff @(posedge word_clk) begin : word_store
    word <= rd_data;
  end

  // A flush of the FIFO, which a reset of either domain starts, also empties
  // the input register and returns the parser to header position, so that
  // no word taken before the reset is applied after it. Packet fields need
  // no clear, as the next header loads them.
  assign parse_clear = ~rst_n | rd_flush;

  // word valid flag
  always_ff @(posedge clk) begin : word_flag
    if (parse_clear) begin
      word_valid <= 1'b0;
    end else if (word_load) begin
      word_valid <= 1'b1;
    end else if (word_take) begin
      word_valid <= 1'b0;
    end
  end

  assign word_sync   = (word[63:48] == SYNC);
  assign word_opcode = word[47:40];
  assign word_config = (word_opcode == OP_STEER) | (word_opcode == OP_POLE) | (word_opcode == OP_SEED)
                     | (word_opcode == OP_GAIN) | (word_opcode == OP_ARM);

  // ===========================================================================
  // Control
  // ===========================================================================

  assign payload_last = (remaining == 16'd1);

  // next state and word use
  always_comb begin : parse_next
    state_next   = state;
    word_take    = 1'b0;
    header_load  = 1'b0;
    payload_take = 1'b0;
    case (state)
      ST_HEADER: begin
        if (word_valid) begin
          word_take = 1'b1;
          if (word_sync) begin
            header_load = 1'b1;
            if (word_config) begin
              state_next = ST_REQUEST;
            end else if (word[15:0] != 16'd0) begin
              state_next = ST_SKIP;
            end
          end
        end
      end
      ST_SKIP: begin
        if (word_valid) begin
          word_take    = 1'b1;
          payload_take = 1'b1;
          if (payload_last) begin
            state_next = ST_HEADER;
          end
        end
      end
      ST_REQUEST: begin
        if (cfg_grant) begin
          if (remaining == 16'd0) begin
            state_next = ST_FINISH;
          end else begin
            state_next = ST_PAYLOAD;
          end
        end
      end
      ST_PAYLOAD: begin
        if (word_valid) begin
          word_take    = 1'b1;
          payload_take = 1'b1;
          if (payload_last) begin
            state_next = ST_FINISH;
          end
        end
      end
      ST_FINISH: begin
        if (opcode == OP_ARM) begin
          state_next = ST_ARM;
        end else begin
          state_next = ST_HEADER;
        end
      end
      ST_ARM: begin
        state_next = ST_HEADER;
      end
      default: begin
        state_next = ST_HEADER;
      end
    endcase
  end

  // state register
  always_ff @(posedge clk) begin : parse_state
    if (parse_clear) begin
      state <= ST_HEADER;
    end else begin
      state <= state_next;
    end
  end

  // The request covers the last write (ST_FINISH) and the arm pulse, so both
  // land while the grant is high. The flush drops it at once: rd_flush rises
  // with the pin, so a packet that waited when clk stopped is not granted
  // after the restart, and a running grant ends.
  assign cfg_req = ((state == ST_REQUEST) | (state == ST_PAYLOAD) | (state == ST_FINISH) | (state == ST_ARM))
                 & ~rd_flush;

  // ---------------------------------------------------------------------------
  // Packet registers
  // ---------------------------------------------------------------------------

  assign packet_enable = header_load | payload_take | ~rst_n;

  csu_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (packet_enable),
    .scan_en   (scan_en),
    .clk_gated (packet_clk)
  );

  // Seed lanes at or above LANES are skipped, so the lane index stops there
  // instead of wrapping. Other indexes wrap in their low bits.
  always_ff @(posedge packet_clk) begin : packet_fields
    if (!rst_n) begin
      opcode     <= 8'd0;
      index      <= 16'd0;
      clear_flag <= 1'b0;
      remaining  <= 16'd0;
      steer_half <= 1'b0;
    end else if (header_load) begin
      opcode     <= word_opcode;
      index      <= word[39:24];
      clear_flag <= word[16];
      remaining  <= word[15:0];
      steer_half <= 1'b0;
    end else if (payload_take) begin
      remaining  <= remaining - 16'd1;
      steer_half <= (opcode == OP_STEER) & ~steer_half;
      if (write_any) begin
        index <= index + 16'd1;
      end
    end
  end

  // ===========================================================================
  // Datapath
  // ===========================================================================

  assign seed_lane_ok = (index < 16'(LANES));

  // writes of this payload word
  always_comb begin : write_decode
    write_steer = 1'b0;
    write_pole  = 1'b0;
    write_seed  = 1'b0;
    write_gain  = 1'b0;
    if (payload_take) begin
      case (opcode)
        OP_STEER: write_steer = steer_half;
        OP_POLE:  write_pole  = 1'b1;
        OP_SEED:  write_seed  = seed_lane_ok;
        OP_GAIN:  write_gain  = 1'b1;
        default:  write_steer = 1'b0;
      endcase
    end
  end

  assign write_any = write_steer | write_pole | write_seed | write_gain;

  // A zero seed would lock xorshift64 at zero: load the lane's default.
  assign seed_value = (word == 64'd0) ? (SEED_BASE + 64'(index)) : word;

  assign write_data[127:64] = word;
  assign write_data[63:0]   = (opcode == OP_SEED) ? seed_value : word;
  assign write_index        = index[9:0];

  // The first STEER word of a pair loads the upper half; every write loads
  // the lower half.
  assign data_high_load = (payload_take & (opcode == OP_STEER) & ~steer_half) | ~rst_n;
  assign data_low_load  = write_any | ~rst_n;

  csu_clock_gate u_data_high_gate (
    .clk       (clk),
    .enable    (data_high_load),
    .scan_en   (scan_en),
    .clk_gated (data_high_clk)
  );

  csu_clock_gate u_data_low_gate (
    .clk       (clk),
    .enable    (data_low_load),
    .scan_en   (scan_en),
    .clk_gated (data_low_clk)
  );

  // upper payload half
  always_ff @(posedge data_high_clk) begin : data_high_store
    if (!rst_n) begin
      data_high <= 64'd0;
    end else begin
      data_high <= write_data[127:64];
    end
  end

  // lower payload half and write index
  always_ff @(posedge data_low_clk) begin : data_low_store
    if (!rst_n) begin
      data_low    <= 64'd0;
      steer_index <= 10'd0;
    end else begin
      data_low    <= write_data[63:0];
      steer_index <= write_index;
    end
  end

  // write strobes; a word in the input register when the flush begins is
  // not written
  always_ff @(posedge clk) begin : write_strobes
    if (parse_clear) begin
      steer_write <= 1'b0;
      pole_write  <= 1'b0;
      seed_write  <= 1'b0;
      gain_write  <= 1'b0;
      arm_write   <= 1'b0;
    end else begin
      steer_write <= write_steer;
      pole_write  <= write_pole;
      seed_write  <= write_seed;
      gain_write  <= write_gain;
      arm_write   <= (state_next == ST_ARM) & (state != ST_ARM);
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign steer_we    = steer_write;
  assign steer_wdata = {data_high, data_low};

  assign pole_we    = pole_write;
  assign pole_angle = steer_index[4:0];
  assign pole_data  = data_low[23:0];

  assign seed_data  = data_low;

  assign gain_data  = data_low[37:0];

  assign arm_we     = arm_write;
  assign arm_count  = index;
  assign arm_clear  = clear_flag;

  // one-hot seed strobes
  always_comb begin : seed_strobes
    for (int lane = 0; lane < LANES; lane++) begin
      seed_we[lane] = seed_write & (steer_index[LANE_WIDTH-1:0] == LANE_WIDTH'(lane));
    end
  end

  // one-hot gain strobes
  always_comb begin : gain_strobes
    for (int channel = 0; channel < CHANNELS; channel++) begin
      gain_we[channel] = gain_write & (steer_index[3:0] == 4'(channel));
    end
  end

endmodule
