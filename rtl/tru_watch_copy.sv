// East watch settings
module tru_watch_copy
  import tru_pkg::*;
#(
  localparam int WATCH_REGS = 6
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [WATCHES*WATCH_REGS-1:0]         watch_write,
  input  logic [REG_DATA_W-1:0]                 watch_wdata,
  input  logic                                  watch_commit,
  output logic [WATCHES-1:0]                    watch_enable,
  output logic [WATCHES-1:0][WORD_INDEX_W-1:0]  watch_lo,
  output logic [WATCHES-1:0][WORD_INDEX_W-1:0]  watch_hi,
  output logic [WATCHES-1:0][DATA_W-1:0]        watch_value,
  output logic [WATCHES-1:0][DATA_W-1:0]        watch_mask
);

  // staged settings
  logic [WATCHES-1:0]                           stage_enable;
  logic [WATCHES-1:0][WORD_INDEX_W-1:0]         stage_lo;
  logic [WATCHES-1:0][WORD_INDEX_W-1:0]         stage_hi;
  logic [WATCHES-1:0][DATA_W-1:0]               stage_value;
  logic [WATCHES-1:0][DATA_W-1:0]               stage_mask;

  // Write the staged settings with the register file's own writes. Both
  // processes carry keep, because flat synthesis would merge their flops with
  // the register file's equal ones, and Yosys takes keep from a process.
  for (genvar w = 0; w < WATCHES; w++) begin : g_watch
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_enable[w] <= 1'b0;
        stage_lo[w] <= '0;
        stage_hi[w] <= '0;
        stage_value[w] <= '0;
        stage_mask[w] <= '0;
      end else begin
        if (watch_write[WATCH_REGS * w]) begin
          stage_lo[w] <= watch_wdata[WORD_INDEX_W-1:0];
          stage_hi[w] <= watch_wdata[16 +: WORD_INDEX_W];
        end
        if (watch_write[WATCH_REGS * w + 1]) begin
          stage_value[w][31:0] <= watch_wdata;
        end
        if (watch_write[WATCH_REGS * w + 2]) begin
          stage_value[w][63:32] <= watch_wdata;
        end
        if (watch_write[WATCH_REGS * w + 3]) begin
          stage_mask[w][31:0] <= watch_wdata;
        end
        if (watch_write[WATCH_REGS * w + 4]) begin
          stage_mask[w][63:32] <= watch_wdata;
        end
        if (watch_write[WATCH_REGS * w + 5]) begin
          stage_enable[w] <= watch_wdata[0];
        end
      end
    end
  end

  // copy the staged set to the active set on COMMIT
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_enable <= '0;
      watch_lo <= '0;
      watch_hi <= '0;
      watch_value <= '0;
      watch_mask <= '0;
    end else if (watch_commit) begin
      watch_enable <= stage_enable;
      watch_lo <= stage_lo;
      watch_hi <= stage_hi;
      watch_value <= stage_value;
      watch_mask <= stage_mask;
    end
  end

endmodule
