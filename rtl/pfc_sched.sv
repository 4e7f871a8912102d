// Demand-first scheduler onto the memory-controller request port.
module pfc_sched
  import pfc_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic              clk,
  input  logic              reset,

  // DEMAND QUEUE
  input  logic              dq_push,
  input  logic [IDX_W-1:0]  dq_push_index,
  input  logic              dq_push_write,
  output logic [IDX_W-1:0]  dq_head_index,
  output logic              dq_head_write,
  input  logic [ADDR_W-1:0] dq_head_addr,
  input  logic [HTAG_W-1:0] dq_head_htag,

  // CANDIDATE PROMOTION
  input  logic              cq_head_ready,
  input  logic [ADDR_W-1:0] cq_head_addr,
  input  logic              pf_free_any,
  input  logic [IDX_W-1:0]  pf_free_index,
  input  logic              trk_busy,
  input  logic              cap_open,
  output logic              send_demand,
  output logic              send_prefetch,

  // CONTROLLER REQUEST PORT
  output logic              mc_req_valid,
  input  logic              mc_req_ready,
  output logic [1:0]        mc_req_op,
  output logic [ADDR_W-1:0] mc_req_addr,
  output logic [ID_W-1:0]   mc_req_id,
  output logic [HTAG_W-1:0] mc_req_tag,

  // STATISTICS
  output logic              st_pf_sent,
  output logic              st_mc_line,
  output logic              st_mc_stall,
  output logic              st_mc_read
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][IDX_W-1:0] queue;
  logic [DEPTH-1:0]   queue_write;    // entry is a write
  logic               push_valid;
  logic [IDX_W-1:0]   push_index;
  logic               push_write;
  logic [PTR_W-1:0]   head;
  logic [PTR_W-1:0]   tail;
  logic [COUNT_W-1:0] count;
  logic               queue_empty;
  logic               queue_push;
  logic               queue_pop;
  logic               can_load;
  logic               take_demand;
  logic               take_prefetch;

  // PUSH REGISTER
  // Register pushes from TRK, so the TRK outcome drives one flop instead of the
  // count and the write enables. With the queue empty the register is itself
  // the head, so a new entry can still be loaded in the cycle after TRK.
  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= dq_push;
    end
  end

  always_ff @(posedge clk) begin
    push_index <= dq_push_index;
    push_write <= dq_push_write;
  end

  // DEMAND QUEUE
  // The write flag travels with the index, so the send path does not look it
  // up in the demand table.
  assign queue_empty = count == '0;
  assign dq_head_index = queue_empty ? push_index : queue[head];
  assign dq_head_write = queue_empty ? push_write : queue_write[head];
  assign queue_pop = send_demand && !queue_empty;
  assign queue_push = push_valid && !(send_demand && queue_empty);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[tail] <= push_index;
      queue_write[tail] <= push_write;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (queue_push) begin
        tail <= (tail == PTR_W'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (queue_pop) begin
        head <= (head == PTR_W'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (queue_push && !queue_pop) begin
        count <= count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // SELECTION
  // A prefetch goes out only in a cycle without a request in TRK, because its
  // prefetch entry is written through TRK in the cycle it is loaded.
  assign can_load = !mc_req_valid || mc_req_ready;
  assign take_demand = !queue_empty || push_valid;
  assign take_prefetch = !take_demand && cq_head_ready && pf_free_any && !trk_busy && cap_open;
  assign send_demand = can_load && take_demand;
  assign send_prefetch = can_load && take_prefetch;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      mc_req_valid <= 1'b0;
    end else if (can_load) begin
      mc_req_valid <= take_demand || take_prefetch;
    end
  end

  always_ff @(posedge clk) begin
    if (can_load) begin
      if (take_demand) begin
        mc_req_op <= dq_head_write ? MC_WRITE : MC_DEMAND;
        mc_req_addr <= dq_head_addr;
        mc_req_id <= {1'b0, dq_head_index};
        mc_req_tag <= dq_head_write ? dq_head_htag : '0;
      end else begin
        mc_req_op <= MC_PREFETCH;
        mc_req_addr <= cq_head_addr;
        mc_req_id <= {1'b1, pf_free_index};
        mc_req_tag <= '0;
      end
    end
  end

  // STATISTICS
  always_ff @(posedge clk) begin
    if (reset) begin
      st_pf_sent <= 1'b0;
      st_mc_line <= 1'b0;
      st_mc_stall <= 1'b0;
      st_mc_read <= 1'b0;
    end else begin
      st_pf_sent <= send_prefetch;
      st_mc_line <= mc_req_valid && mc_req_ready;
      st_mc_stall <= mc_req_valid && !mc_req_ready;
      st_mc_read <= mc_req_valid && mc_req_ready && mc_req_op != MC_WRITE;
    end
  end

endmodule
