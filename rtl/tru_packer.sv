// Trace beat packer
module tru_packer
  import tru_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rec_valid,
  input  logic [BEAT_W-1:0]  rec_data,
  input  logic [3:0]         rec_shift,
  input  logic               rec_complete,
  input  logic               rec_marker,
  input  logic               rec_pad_before,
  input  logic               rec_close,
  output logic               beat_valid,
  output logic [BEAT_W-1:0]  beat_data,
  output logic               beat_restart
);

  localparam int LANES = BEAT_W / 8;

  logic [BEAT_W-1:0] rotate_step [5];

  logic              rotated_valid;
  logic              rotated_close;
  logic [BEAT_W-1:0] rotated_data;
  logic [3:0]        rotated_shift;
  logic              rotated_complete;
  logic              rotated_marker;
  logic              rotated_pad_before;

  logic [BEAT_W-1:0] upper_mask;
  logic [BEAT_W-1:0] placed;
  logic [BEAT_W-1:0] merged;
  logic [BEAT_W-1:0] wrapped;
  logic              emit_held;
  logic              emit_merged;

  logic [BEAT_W-1:0] held_beat;
  logic              held_restart;
  logic              held_full;

  // rotate the record to its byte offset
  assign rotate_step[0] = rec_data;

  for (genvar s = 0; s < 4; s++) begin : gen_rotate
    localparam int BITS = 8 << s;

    assign rotate_step[s+1] = rec_shift[s] ? {rotate_step[s][BEAT_W-BITS-1:0], rotate_step[s][BEAT_W-1 -: BITS]} : rotate_step[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
      rotated_close <= 1'b0;
    end else begin
      rotated_valid <= rec_valid;
      rotated_close <= rec_close;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      rotated_data <= rotate_step[4];
      rotated_shift <= rec_shift;
      rotated_complete <= rec_complete;
      rotated_marker <= rec_marker;
      rotated_pad_before <= rec_pad_before;
    end
  end

  // split the rotated record at its offset
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      upper_mask[8*j +: 8] = {8{4'(j) >= rotated_shift}};
    end
  end

  assign placed = (rotated_data & upper_mask) | (rotated_marker ? BEAT_W'(RESTART_MARK) : '0);
  assign merged = (held_full | rotated_pad_before) ? placed : (held_beat | placed);
  assign wrapped = rotated_data & ~upper_mask;

  // The held beat goes out first when it is full, closed, or padded before a
  // record that starts a new group. A record that starts a group after such
  // padding can fill its restart beat at once, which is then held full for a
  // cycle. The record after it starts at lane 0 and cannot complete a beat,
  // so one beat leaves per cycle.
  assign emit_held = held_full | rotated_close | (rotated_valid & rotated_pad_before);
  assign emit_merged = rotated_valid & rotated_complete & ~rotated_pad_before & ~held_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit_held | emit_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_held) begin
      beat_data <= held_beat;
      beat_restart <= held_restart;
    end else if (emit_merged) begin
      beat_data <= merged;
      beat_restart <= held_restart | rotated_marker;
    end
  end

  // accumulate the open beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_beat <= '0;
      held_restart <= 1'b0;
      held_full <= 1'b0;
    end else if (rotated_valid) begin
      held_full <= rotated_pad_before & rotated_complete;
      if (emit_merged) begin
        held_beat <= wrapped;
        held_restart <= 1'b0;
      end else begin
        held_beat <= merged;
        held_restart <= rotated_marker | (held_restart & ~held_full);
      end
    end else if (rotated_close | held_full) begin
      held_beat <= '0;
      held_restart <= 1'b0;
      held_full <= 1'b0;
    end
  end

endmodule
