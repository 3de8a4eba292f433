module ring_bridge (
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata,
  input  logic        ring_clk,
  input  logic        ring_rst_n_sync,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [7:0]  access_byte,
  input  logic [5:0]  access_load,
  input  logic        access_issue,
  input  logic        access_end,
  output logic [1:0]  refuse_status,
  output logic [1:0]  answer_status,
  output logic [31:0] answer_data
);

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_RESET = 2'd3;
  localparam logic [1:0] SETTLED = 2'd2;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_LOAD,
    RING_WAIT,
    RING_CHECK
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  // ring side crossing registers
  logic        request_level;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        held_write;
  logic        held_tag;

  // ring side tag of the next access, not read by the core side
  logic        next_tag;

  // core side crossing registers
  logic        acknowledge_level;
  logic        ack_tag;
  logic [31:0] read_data_held;
  logic        core_ready;

  ring_state_t ring_state;
  logic [1:0]  settle_count;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        answer_tag;
  logic [1:0]  answer_status_held;
  logic        answer_match;

  core_state_t core_state;
  logic        request_sync;
  logic        request_seen_low;
  logic        take;

  // ring side synchronizers
  synchronizer u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n_sync),
    .d     (acknowledge_level),
    .q     (acknowledge_sync)
  );

  synchronizer u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n_sync),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // both synchronizers read 0 for two cycles after a ring reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      settle_count <= 2'd0;
    end else if (settle_count != SETTLED) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // status of a new access
  always_comb begin
    if (settle_count != SETTLED) begin
      refuse_status = STATUS_BUSY;
    end else if (!core_ready_sync) begin
      refuse_status = STATUS_RESET;
    end else if ((ring_state != RING_IDLE) || acknowledge_sync) begin
      refuse_status = STATUS_BUSY;
    end else begin
      refuse_status = STATUS_NONE;
    end
  end

  // answer checked one cycle after capture, core ready included
  assign answer_match = (ring_state == RING_CHECK) & (answer_tag == held_tag) & core_ready_sync;
  assign answer_status = answer_match ? STATUS_DONE : answer_status_held;

  // ring side handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      ring_state <= RING_IDLE;
      request_level <= 1'b0;
      answer_status_held <= STATUS_NONE;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (access_start) begin
            ring_state <= RING_LOAD;
            answer_status_held <= STATUS_NONE;
          end
        end
        RING_LOAD: begin
          if (!core_ready_sync) begin
            ring_state <= RING_IDLE;
            answer_status_held <= STATUS_RESET;
          end else if (access_end) begin
            ring_state <= RING_IDLE;
          end else if (access_issue) begin
            ring_state <= RING_WAIT;
            request_level <= 1'b1;
          end
        end
        RING_WAIT: begin
          if (!core_ready_sync) begin
            ring_state <= RING_IDLE;
            request_level <= 1'b0;
            answer_status_held <= STATUS_RESET;
          end else if (access_end) begin
            ring_state <= RING_IDLE;
            request_level <= 1'b0;
          end else if (acknowledge_sync) begin
            ring_state <= RING_CHECK;
          end
        end
        default: begin
          if (!core_ready_sync) begin
            ring_state <= RING_IDLE;
            request_level <= 1'b0;
            answer_status_held <= STATUS_RESET;
          end else if (answer_match) begin
            ring_state <= RING_IDLE;
            request_level <= 1'b0;
            answer_status_held <= STATUS_DONE;
          end else if (access_end) begin
            ring_state <= RING_IDLE;
            request_level <= 1'b0;
          end else begin
            ring_state <= RING_WAIT;
          end
        end
      endcase
    end
  end

  // Each access takes the other tag than the one before it. The toggle is reset with the ring side, so
  // the tag is known from the first access on, and the held tag itself has no reset: a ring reset
  // changes nothing that the core side may still be copying.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      next_tag <= 1'b0;
    end else if ((ring_state == RING_IDLE) && access_start) begin
      next_tag <= ~next_tag;
    end
  end

  // held access, loaded only while the handshake is idle
  always_ff @(posedge ring_clk) begin
    if ((ring_state == RING_IDLE) && access_start) begin
      held_write <= access_write;
      held_tag <= next_tag;
    end
    if (ring_state == RING_LOAD) begin
      if (access_load[0]) begin
        held_addr[7:0] <= access_byte;
      end
      if (access_load[1]) begin
        held_addr[15:8] <= access_byte;
      end
      if (access_load[2]) begin
        held_wdata[7:0] <= access_byte;
      end
      if (access_load[3]) begin
        held_wdata[15:8] <= access_byte;
      end
      if (access_load[4]) begin
        held_wdata[23:16] <= access_byte;
      end
      if (access_load[5]) begin
        held_wdata[31:24] <= access_byte;
      end
    end
  end

  // answer capture, stable while the acknowledge is up
  always_ff @(posedge ring_clk) begin
    if ((ring_state == RING_WAIT) && acknowledge_sync) begin
      answer_tag <= ack_tag;
      answer_data <= read_data_held;
    end
  end

  // the request reads high during and right after a core reset, so only a real low arms the core
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  assign take = core_rst_n & (core_state == CORE_IDLE) & request_sync & request_seen_low;

  // core side handshake
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      request_seen_low <= 1'b0;
      acknowledge_level <= 1'b0;
      core_ready <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      cfg_valid <= take;
      case (core_state)
        CORE_IDLE: begin
          if (!request_sync) begin
            request_seen_low <= 1'b1;
          end else if (take) begin
            core_state <= CORE_BUSY;
            request_seen_low <= 1'b0;
          end
        end
        // an access whose request fell while it ran is finished without an acknowledge
        CORE_BUSY: begin
          if (!request_sync) begin
            request_seen_low <= 1'b1;
          end
          if (cfg_done && (request_seen_low || !request_sync)) begin
            core_state <= CORE_IDLE;
            request_seen_low <= 1'b1;
          end else if (cfg_done) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge_level <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            request_seen_low <= 1'b1;
            acknowledge_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // access fields copied once the request is seen
  always_ff @(posedge clk) begin
    if (take) begin
      cfg_write <= held_write;
      cfg_addr <= held_addr;
      cfg_wdata <= held_wdata;
      ack_tag <= held_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && (core_state == CORE_BUSY) && cfg_done && request_sync && !request_seen_low) begin
      read_data_held <= cfg_rdata;
    end
  end

endmodule
