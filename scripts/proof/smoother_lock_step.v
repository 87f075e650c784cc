// Smoother lock step invariant

module smoother_lock_step (
  input        clk,
  input        enable,
  input        reset_n,
  input        smoother_reset_n,
  input  [1:0] frame_state,
  input        running,
  input        aborting,
  input        step_start,
  input  [2:0] step,
  input  [1:0] pending,
  input  [3:0] flags_quarter,
  input  [3:0] flags_half,
  input  [1:0] walking,
  input  [1:0] slot_second,
  input  [7:0] read_tone_0,
  input  [7:0] read_tone_1,
  input  [7:0] write_tone_0,
  input  [7:0] write_tone_1,
  input [12:0] issue_delay_0,
  input [12:0] issue_delay_1,
  input  [1:0] last_write,
  input  [1:0] done,
  input  [1:0] request_ce_0,
  input  [1:0] request_ce_1,
  input  [1:0] request_we,
  input  [3:0] range_quarter,
  input  [3:0] range_half
);

  // Facts that the port proof takes
  wire pending_follows = !pending[1] || pending[0];
  wire flags_taken = !(step_start && step != 3'd0)
                  || (flags_quarter == range_quarter && flags_half == range_half);

`ifdef ASSUME_INVARIANT
  always @* assume(pending_follows && flags_taken);
`else
  // Position of a tone in the walk, which skips tones -1 to 1
  function [8:0] position(input [7:0] tone);
    position = $signed(tone) >= 2 ? 9'($signed(tone) + 121) : 9'($signed(tone) + 124);
  endfunction

  function valid_tone(input [7:0] tone, input integer last);
    valid_tone = ($signed(tone) >= -124 && $signed(tone) <= -2) || ($signed(tone) >= 2 && $signed(tone) <= last);
  endfunction

  function [3:0] count(input [12:0] bits);
    integer index;
    begin
      count = 0;
      for (index = 0; index < 13; index = index + 1) count = count + bits[index];
    end
  endfunction

  // Both smoothers see the same start and reset
  wire issue = walking[0] && !slot_second[0];
  wire busy = walking[0] || issue_delay_0 != 13'd0;
  wire lock_step = walking[0] == walking[1] && slot_second[0] == slot_second[1]
                && issue_delay_0 == issue_delay_1 && last_write[0] == last_write[1] && done[0] == done[1]
                && request_ce_0 == request_ce_1 && request_we[0] == request_we[1]
                && (!walking[0] || read_tone_0 == read_tone_1)
                && (!busy || write_tone_0 == write_tone_1);

  // Walk of one smoother
  // Bit 0 of issue_delay is issue_delay[1] in the RTL.
  wire spaced = !(issue && issue_delay_0[0]) && (issue_delay_0 & (issue_delay_0 >> 1)) == 13'd0;
  wire counted = (!walking[0] || valid_tone(read_tone_0, 124))
              && (!busy || (valid_tone(write_tone_0, 125)
                            && position(read_tone_0) == position(write_tone_0) + 9'd2 + 9'(count(issue_delay_0))))
              && (walking[0] || issue_delay_0 == 13'd0 || $signed(read_tone_0) == 125);
  wire ended = (!last_write[0] || (!walking[0] && issue_delay_0 == 13'd0 && !done[0]))
            && (!done[0] || (!walking[0] && issue_delay_0 == 13'd0 && !last_write[0] && request_ce_0 == 2'b00));
  wire idle = !walking[0] && issue_delay_0 == 13'd0 && !last_write[0] && !done[0] && request_ce_0 == 2'b00;

  // Phase sequencer
  wire sequencer = (!running || frame_state == 2'd2) && !(aborting && running)
                && (!step_start || (running && pending == 2'b00))
                && (running || pending == 2'b00)
                && (reset_n || !smoother_reset_n)
                && (!(running && reset_n) || smoother_reset_n)
                && (pending[0] || !smoother_reset_n || idle);

  // Second group
  // The mutant with the second done inverted clears its pending bit one
  // cycle after each start and reloads the flags in every cycle but the done
  // cycle.
`ifdef SMOOTHER_DONE_INVERTED
  wire group_one = !pending[1] || (pending[0] && !done[0] && !last_write[0] && issue_delay_0 == 13'd0);
`else
  wire group_one = pending[0] == pending[1]
                && (!(running && reset_n && !pending[0] && !(step_start && step == 3'd0))
                    || (flags_quarter == range_quarter && flags_half == range_half));
`endif

  wire holds = lock_step && spaced && counted && ended && sequencer && group_one && pending_follows && flags_taken;

  // Check from the first domain clock edge with both resets applied
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (enable && !reset_n && !smoother_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @* begin
    if (reset_seen) begin
      assert(holds);
    end
  end
`endif

endmodule
