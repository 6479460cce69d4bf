// =============================================================================
// bank_state.sv : one DRAM bank, state and timers
// =============================================================================

module bank_state (
  input  logic       core_clk,
  input  logic       rst_n,

  // spacings, each one less than the rule
  input  logic [6:0] act_to_act,
  input  logic [7:0] read_to_act,
  input  logic [7:0] write_to_act,
  input  logic [5:0] act_to_column,
  input  logic [5:0] precharge_to_act,
  input  logic [9:0] refresh_to_act,

  // command issued this cycle
  input  logic       act_hit,
  input  logic       column_hit,
  input  logic       column_write,
  input  logic       refresh_hit,
  input  logic       precharge_hit,

  // readiness in the next cycle
  output logic       act_ready,
  output logic       column_ready
);

  // ---------------------------------------------------------------------------
  // State and timers
  // ---------------------------------------------------------------------------

  // one-hot state, by bit
  localparam int IDLE     = 0;
  localparam int OPEN     = 1;
  localparam int RECOVERY = 2;

  localparam logic [2:0] STATE_IDLE     = 3'b001;
  localparam logic [2:0] STATE_OPEN     = 3'b010;
  localparam logic [2:0] STATE_RECOVERY = 3'b100;

  logic [2:0] state;
  logic [9:0] act_timer;
  logic [5:0] column_timer;

  logic [9:0] act_timer_step;
  logic [9:0] after_read;
  logic [9:0] after_write;
  logic [5:0] column_timer_step;

  // ---------------------------------------------------------------------------
  // Candidate timer values
  // ---------------------------------------------------------------------------

  assign act_timer_step    = (act_timer == '0) ? '0 : act_timer - 10'd1;
  assign column_timer_step = (column_timer == '0) ? '0 : column_timer - 6'd1;

  // precharge runs from the later of the column and the tRAS point
  assign after_read  = (act_timer_step > {2'b00, read_to_act}) ? act_timer_step : {2'b00, read_to_act};
  assign after_write = (act_timer_step > {2'b00, write_to_act}) ? act_timer_step : {2'b00, write_to_act};

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------

  // Every timer starts at its maximum, because the DRAM may still be busy with
  // commands from before the reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state        <= STATE_RECOVERY;
      act_timer    <= '1;
      column_timer <= '1;
    end else begin
      if (act_hit) begin
        state     <= STATE_OPEN;
        act_timer <= {3'b000, act_to_act};
      end else if (column_hit) begin
        state     <= STATE_RECOVERY;
        act_timer <= column_write ? after_write : after_read;
      end else if (refresh_hit) begin
        state     <= STATE_RECOVERY;
        act_timer <= refresh_to_act;
      end else if (precharge_hit) begin
        state     <= STATE_RECOVERY;
        act_timer <= {4'b0000, precharge_to_act};
      end else begin
        if (state[RECOVERY] && act_timer[9:1] == '0) begin
          state <= STATE_IDLE;
        end
        act_timer <= act_timer_step;
      end

      if (act_hit) begin
        column_timer <= act_to_column;
      end else begin
        column_timer <= column_timer_step;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readiness
  // ---------------------------------------------------------------------------

  assign act_ready    = state[IDLE] || (state[RECOVERY] && act_timer[9:1] == '0);
  assign column_ready = state[OPEN] && column_timer[5:1] == '0;

endmodule
