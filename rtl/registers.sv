// =============================================================================
// registers.sv : core register map, counters and access handshake
// =============================================================================

module registers
  import vendace_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_sync,
  input  logic         ring_reset_sync,
  input  logic         req_write,
  input  logic [7:0]   req_address,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic [1:0]   ack_status,
  output logic         core_reset,

  input  logic         locked,
  input  logic         lnk_restart,
  input  logic         gap_open,
  input  logic [3:0]   slice_in_reset,
  input  logic         started,

  input  logic         frame_accepted,
  input  logic         crc_error,
  input  logic         seq_drop,
  input  logic         duplicate,
  input  logic         malformed,
  input  logic         nak,
  input  logic         lock_refused,
  input  logic         overflow,
  input  logic         lock_lost,
  input  logic         read_done,
  input  logic         write_done,
  input  logic         refresh_done,

  output dram_timing_t timing,
  output logic         timing_valid,
  output logic         refresh_enable,
  output logic         link_ready
);

  localparam int COUNTERS = 12;

  // ---------------------------------------------------------------------------
  // Access handshake
  // ---------------------------------------------------------------------------

  // The reset indication stays up after reset until the ring's request is seen
  // low, so that a request raised before the reset is never taken as new.
  logic        accessing;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        start;

  assign start = req_sync && !ring_reset_sync && !core_reset && !accessing && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset <= 1'b1;
    end else if (!req_sync) begin
      core_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accessing <= 1'b0;
      ack       <= 1'b0;
    end else begin
      accessing <= start;
      if (accessing) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write   <= req_write;
      access_address <= req_address;
      access_data    <= req_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0] events;
  logic [31:0]         counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {refresh_done, write_done, read_done, lock_lost, overflow, lock_refused,
                 nak, malformed, duplicate, seq_drop, crc_error, frame_accepted};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (events[index]) begin
        counter[index] <= counter[index] + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decode, read value and legal range
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        known;
  logic        writable;
  logic        timing_field;
  logic [31:0] lowest;
  logic [31:0] highest;
  logic [7:0]  counter_index;

  assign counter_index = access_address - REG_FRAMES_ACCEPTED;

  always_comb begin
    read_value   = '0;
    known        = 1'b1;
    writable     = 1'b1;
    timing_field = 1'b1;
    lowest       = 32'd2;
    highest      = 32'd63;
    case (access_address)
      REG_ID: begin
        read_value = ID_VALUE;
        writable   = 1'b0;
      end
      REG_CTRL: begin
        read_value   = {30'd0, refresh_enable, timing_valid};
        timing_field = 1'b0;
        lowest       = 32'd0;
        highest      = 32'd3;
      end
      REG_STATUS: begin
        read_value = {23'd0, started, slice_in_reset, 1'b0, gap_open, lnk_restart, locked};
        writable   = 1'b0;
      end
      REG_TRCD:          read_value = 32'(timing.trcd);
      REG_TRP:           read_value = 32'(timing.trp);
      REG_TRAS:          read_value = 32'(timing.tras);
      REG_TRC: begin
        read_value = 32'(timing.trc);
        highest    = 32'd127;
      end
      REG_TFAW:          read_value = 32'(timing.tfaw);
      REG_READ_LATENCY: begin
        read_value = 32'(timing.read_latency);
        highest    = 32'd31;
      end
      REG_WRITE_LATENCY: begin
        read_value = 32'(timing.write_latency);
        highest    = 32'd31;
      end
      REG_TWR:           read_value = 32'(timing.twr);
      REG_TRTP: begin
        read_value = 32'(timing.trtp);
        highest    = 32'd31;
      end
      REG_TCCD_S: begin
        read_value = 32'(timing.tccd_s);
        highest    = 32'd15;
      end
      REG_TCCD_L: begin
        read_value = 32'(timing.tccd_l);
        highest    = 32'd15;
      end
      REG_TRRD_S: begin
        read_value = 32'(timing.trrd_s);
        highest    = 32'd15;
      end
      REG_TRRD_L: begin
        read_value = 32'(timing.trrd_l);
        highest    = 32'd15;
      end
      REG_TWTR_S: begin
        read_value = 32'(timing.twtr_s);
        highest    = 32'd15;
      end
      REG_TWTR_L: begin
        read_value = 32'(timing.twtr_l);
        highest    = 32'd15;
      end
      REG_TRTW: begin
        read_value = 32'(timing.trtw);
        highest    = 32'd31;
      end
      REG_TRFC: begin
        read_value = 32'(timing.trfc);
        highest    = 32'd1023;
      end
      REG_TREFI: begin
        read_value = 32'(timing.trefi);
        lowest     = 32'd1024;
        highest    = 32'd65535;
      end
      default: begin
        writable = 1'b0;
        if (counter_index < 8'(COUNTERS)) begin
          read_value = counter[counter_index[3:0]];
        end else begin
          known = 1'b0;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access, one cycle after capture
  // ---------------------------------------------------------------------------

  logic accept_write;
  logic in_range;

  assign in_range     = access_data >= lowest && access_data <= highest;
  // Setting TIMING_VALID is refused when a read burst could still be on the
  // data bus as the next write burst starts (tRTW + WL below RL + 2).
  logic turnaround_legal;

  assign turnaround_legal = ({1'b0, timing.trtw} + {1'b0, timing.write_latency})
                            >= ({1'b0, timing.read_latency} + 6'd2);

  assign accept_write = access_write && writable && in_range && !(timing_field && timing_valid)
                        && !(access_address == REG_CTRL && access_data[0] && !turnaround_legal);

  always_ff @(posedge clk) begin
    if (accessing) begin
      ack_rdata  <= accept_write ? access_data : read_value;
      ack_status <= (access_write ? accept_write : known) ? RING_OK : RING_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_valid   <= 1'b0;
      refresh_enable <= 1'b1;
      timing         <= TIMING_DEFAULT;
    end else if (accessing && accept_write) begin
      case (access_address)
        REG_CTRL: begin
          timing_valid   <= access_data[0];
          refresh_enable <= access_data[1];
        end
        REG_TRCD:          timing.trcd          <= access_data[5:0];
        REG_TRP:           timing.trp           <= access_data[5:0];
        REG_TRAS:          timing.tras          <= access_data[5:0];
        REG_TRC:           timing.trc           <= access_data[6:0];
        REG_TFAW:          timing.tfaw          <= access_data[5:0];
        REG_READ_LATENCY:  timing.read_latency  <= access_data[4:0];
        REG_WRITE_LATENCY: timing.write_latency <= access_data[4:0];
        REG_TWR:           timing.twr           <= access_data[5:0];
        REG_TRTP:          timing.trtp          <= access_data[4:0];
        REG_TCCD_S:        timing.tccd_s        <= access_data[3:0];
        REG_TCCD_L:        timing.tccd_l        <= access_data[3:0];
        REG_TRRD_S:        timing.trrd_s        <= access_data[3:0];
        REG_TRRD_L:        timing.trrd_l        <= access_data[3:0];
        REG_TWTR_S:        timing.twtr_s        <= access_data[3:0];
        REG_TWTR_L:        timing.twtr_l        <= access_data[3:0];
        REG_TRTW:          timing.trtw          <= access_data[4:0];
        REG_TRFC:          timing.trfc          <= access_data[9:0];
        REG_TREFI:         timing.trefi         <= access_data[15:0];
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Link ready
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= locked && timing_valid;
    end
  end

endmodule
