// Trace drain
module tru_drain
  import tru_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  arm,
  input  logic                                  frozen,
  output logic [CHANNELS-1:0]                   read_enable,
  output logic [RING_ADDR_W-1:0]                read_addr,
  input  logic [CHANNELS-1:0][BEAT_W-1:0]       read_data,
  input  logic [CHANNELS-1:0][RING_ADDR_W:0]    beat_count,
  input  logic [CHANNELS-1:0][RING_ADDR_W:0]    trigger_pos,
  input  logic [CHANNELS-1:0][RING_ADDR_W:0]    restart_pos,
  input  logic [CHANNELS-1:0][RING_ADDR_W-1:0]  oldest,
  output logic                                  drained,
  output logic                                  trace_valid,
  output logic [BEAT_W-1:0]                     trace_data,
  input  logic                                  trace_ready
);

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_RUN,
    DRAIN_DONE
  } drain_state_t;

  drain_state_t        drain_state;
  logic [1:0]          ring;
  logic                header_next;
  logic                more;
  logic [RING_ADDR_W:0] remaining;
  logic                issue;
  logic [2:0]          occupancy;
  logic                land_valid;
  logic                land_header;
  logic [1:0]          land_ring;
  logic [BEAT_W-1:0]   header;
  logic [BEAT_W-1:0]   land_data;
  logic [1:0]          skid_count;
  logic [BEAT_W-1:0]   skid_first;
  logic [BEAT_W-1:0]   skid_second;
  logic                out_free;

  // Issue a read only while the output register, both skid entries and the
  // landing slot can hold it without counting this cycle's take, so that the
  // SRAM controls stay off trace_ready.
  assign occupancy = 3'(trace_valid) + 3'(skid_count) + 3'(land_valid);
  assign issue = (drain_state == DRAIN_RUN) && more && (occupancy <= 3'd2);

  // read the ring in order
  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      read_enable[index] = issue && !header_next && (ring == 2'(index));
    end
  end

  // step through header and beats of rings 0 to 3
  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      drain_state <= DRAIN_IDLE;
      ring <= '0;
      header_next <= 1'b0;
      more <= 1'b0;
      remaining <= '0;
      read_addr <= '0;
      drained <= 1'b0;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (frozen) begin
            ring <= '0;
            header_next <= 1'b1;
            more <= 1'b1;
            drain_state <= DRAIN_RUN;
          end
        end

        DRAIN_RUN: begin
          if (issue) begin
            if (header_next) begin
              header_next <= 1'b0;
              remaining <= beat_count[ring];
              read_addr <= oldest[ring];
            end else begin
              remaining <= remaining - 1'b1;
              read_addr <= read_addr + 1'b1;
            end

            // move to the next ring after its last beat
            if (header_next ? (beat_count[ring] == '0) : (remaining == (RING_ADDR_W + 1)'(1))) begin
              if (ring == 2'(CHANNELS - 1)) begin
                more <= 1'b0;
              end else begin
                ring <= ring + 2'd1;
                header_next <= 1'b1;
              end
            end
          end

          if (!more && !land_valid && skid_count == '0 && !trace_valid) begin
            drained <= 1'b1;
            drain_state <= DRAIN_DONE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // track the item whose data arrives next cycle
  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      land_valid <= 1'b0;
      land_header <= 1'b0;
      land_ring <= '0;
    end else begin
      land_valid <= issue;
      land_header <= header_next;
      land_ring <= ring;
    end
  end

  // build the header beat
  always_comb begin
    header = '0;
    header[7:0] = HEADER_TAG;
    header[9:8] = land_ring;
    header[24:16] = beat_count[land_ring];
    header[40:32] = trigger_pos[land_ring];
    header[56:48] = restart_pos[land_ring];
  end

  assign land_data = land_header ? header : read_data[land_ring];
  assign out_free = !trace_valid || trace_ready;

  // load the output register, oldest first
  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      trace_valid <= 1'b0;
    end else if (out_free) begin
      trace_valid <= (skid_count != '0) || land_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      trace_data <= (skid_count != '0) ? skid_first : land_data;
    end
  end

  // keep what the output register cannot take
  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      skid_count <= '0;
    end else if (out_free) begin
      if (skid_count == 2'd2) begin
        skid_count <= land_valid ? 2'd2 : 2'd1;
      end else if (skid_count == 2'd1) begin
        skid_count <= land_valid ? 2'd1 : 2'd0;
      end
    end else if (land_valid) begin
      skid_count <= skid_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_count == 2'd2) begin
      skid_first <= skid_second;
      skid_second <= land_data;
    end else if (out_free || skid_count == '0) begin
      skid_first <= land_data;
    end else if (skid_count == 2'd1) begin
      skid_second <= land_data;
    end
  end

endmodule
