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

  localparam int QUEUE_DEPTH = 3;

  drain_state_t        drain_state;
  logic [1:0]          ring;
  logic                header_next;
  logic                more;
  logic [RING_ADDR_W:0] remaining;
  logic                issue;
  logic                land_valid;
  logic                land_header;
  logic [1:0]          land_ring;
  logic [BEAT_W-1:0]   header;
  logic [BEAT_W-1:0]   land_data;
  logic [1:0]          queue_count;
  logic [1:0]          kept_count;
  logic [1:0]          taken_count;
  logic [1:0]          queue_read;
  logic [1:0]          queue_write;
  logic [1:0]          read_after;
  logic [1:0]          write_after;
  logic [QUEUE_DEPTH-1:0][BEAT_W-1:0] queue_beat;
  logic [BEAT_W-1:0]   beat_kept;
  logic [BEAT_W-1:0]   beat_after;

  // Issue a read only while the queue can hold it beside the beat landing now,
  // without counting this cycle's take, so that the SRAM controls stay off
  // trace_ready.
  assign issue = (drain_state == DRAIN_RUN) && more && (3'(queue_count) + 3'(land_valid) <= 3'(QUEUE_DEPTH - 1));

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

          if (!more && !land_valid && queue_count == '0) begin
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

  // Every landed beat waits in the queue until it is taken, and the beat on
  // trace_data is the one at queue_read. trace_valid is 1 exactly while the
  // queue holds a beat, so a beat is taken whenever trace_ready is 1 then.
  assign kept_count = queue_count + 2'(land_valid);
  assign taken_count = kept_count - 2'(trace_valid);
  assign read_after = (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
  assign write_after = (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;

  // count and point into the queue
  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      queue_count <= trace_ready ? taken_count : kept_count;
      if (trace_ready && trace_valid) begin
        queue_read <= read_after;
      end
      if (land_valid) begin
        queue_write <= write_after;
      end
    end
  end

  // write each landed beat
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (land_valid && queue_write == 2'(entry)) begin
        queue_beat[entry] <= land_data;
      end
    end
  end

  // prepare the beat kept and the beat after it
  assign beat_kept = (queue_count == '0) ? land_data : queue_beat[queue_read];
  assign beat_after = (queue_count >= 2'd2) ? queue_beat[read_after] : land_data;

  // Load the output register from values prepared for both cases. trace_ready
  // only picks one of them, so it reaches no clock gate, and the register's own
  // enable comes from registered state.
  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      trace_valid <= 1'b0;
    end else begin
      trace_valid <= trace_ready ? (taken_count != '0) : (kept_count != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_count != '0 || land_valid) begin
      trace_data <= trace_ready ? beat_after : beat_kept;
    end
  end

endmodule
