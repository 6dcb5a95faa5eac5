// Trigger sequencer
module tru_sequencer
  import tru_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        arm,
  input  logic [WATCHES-1:0]                          watch_hit,
  input  logic [CHANNELS*COMPARATORS-1:0]             chan_hit,
  input  logic [LEVELS-1:0][WATCHES-1:0]              level_watch_sel,
  input  logic [LEVELS-1:0][CHANNELS*COMPARATORS-1:0] level_hit_sel,
  input  logic [LEVELS-1:0][15:0]                     level_count,
  input  logic [1:0]                                  last_level,
  output logic                                        armed,
  output logic                                        triggered,
  output logic                                        fire,
  output logic [LEVELS-1:0]                           trig_out
);

  logic [WATCHES-1:0]              gather_watch;
  logic [CHANNELS*COMPARATORS-1:0] gather_hit;
  logic [1:0]                      level;
  logic [15:0]                     remaining;
  logic                            remaining_one;
  logic [LEVELS-1:0]               level_met;
  logic                            running;
  logic                            met;
  logic                            complete;
  logic                            final_level;
  logic [1:0]                      next_level;
  logic [15:0]                     first_target;
  logic [15:0]                     next_target;

  // gather the hits (E6)
  always_ff @(posedge clk) begin
    gather_watch <= watch_hit;
    gather_hit <= chan_hit;
  end

  // test every level condition
  always_comb begin
    for (int index = 0; index < LEVELS; index++) begin
      level_met[index] = |(gather_watch & level_watch_sel[index]) || |(gather_hit & level_hit_sel[index]);
    end
  end

  assign running = armed && !triggered;
  assign met = level_met[level];
  assign complete = running && met && remaining_one;
  assign final_level = (level == last_level) || (level == 2'(LEVELS - 1));
  assign fire = complete && final_level;
  assign next_level = level + 2'd1;

  // count 0 as 1
  assign first_target = (level_count[0] == '0) ? 16'd1 : level_count[0];
  assign next_target = (level_count[next_level] == '0) ? 16'd1 : level_count[next_level];

  // decide and pulse trig_out (E7)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      triggered <= 1'b0;
      level <= '0;
      remaining <= '0;
      remaining_one <= 1'b0;
      trig_out <= '0;
    end else begin
      trig_out <= '0;

      if (arm) begin
        armed <= 1'b1;
        triggered <= 1'b0;
        level <= '0;
        remaining <= first_target;
        remaining_one <= first_target == 16'd1;
      end else if (running && met) begin
        if (remaining_one) begin
          trig_out[level] <= 1'b1;
          if (final_level) begin
            triggered <= 1'b1;
          end else begin
            level <= next_level;
            remaining <= next_target;
            remaining_one <= next_target == 16'd1;
          end
        end else begin
          remaining <= remaining - 16'd1;
          remaining_one <= remaining == 16'd2;
        end
      end
    end
  end

endmodule
