// Candidate collector
module pf_collect
  import pf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // engine record buses
  input  logic [NUM_ENGINES-1:0]              eng_valid,
  input  logic [NUM_ENGINES-1:0][1:0]         eng_kind,
  input  logic [NUM_ENGINES-1:0][63:0]        eng_data,
  output logic [NUM_ENGINES-1:0]              eng_credit,

  // candidate port
  output logic                                cand_valid,
  input  logic                                cand_ready,
  output logic [RECORD_W-1:0]                 cand_data,

  // releases to the dispatcher
  output logic [NUM_ENGINES-1:0]              free_valid,
  output logic [NUM_ENGINES-1:0][CTX_W-1:0]   free_ctx,

  // readback to the APB block
  output logic                                rb_valid,
  output logic [63:0]                         rb_data,

  // something of the engine is still held here
  output logic [NUM_ENGINES-1:0]              held
);

  localparam int E = NUM_ENGINES;
  localparam int DEPTH = CAND_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int SLOT_BITS = RECORD_W + 1;
  localparam int OWED_W = $clog2(DEPTH + 2);

  // input registers
  logic [E-1:0]                           in_valid_q;
  logic [E-1:0][1:0]                      in_kind_q;
  logic [E-1:0][63:0]                     in_data_q;
  logic [E-1:0]                           in_readback;
  logic [E-1:0]                           in_push;

  // buffers; an entry is a release flag and 48 bits
  logic [E-1:0][DEPTH-1:0][SLOT_BITS-1:0]   buffer;
  logic [E-1:0][DEPTH-1:0]                buffer_load;
  logic [E-1:0][DEPTH-1:0]                buffer_clk;
  logic [E-1:0][PTR_W-1:0]                wr_ptr;
  logic [E-1:0][PTR_W-1:0]                rd_ptr;
  logic [E-1:0][PTR_W:0]                  count;
  logic [E-1:0][SLOT_BITS-1:0]              head;
  logic [E-1:0]                           head_valid;
  logic [E-1:0]                           request;
  logic [E-1:0]                           release_go;
  logic [E-1:0]                           pop;

  // arbitration
  logic [ENGINE_W-1:0]                    last_q;
  logic [E-1:0]                           upper;
  logic [E-1:0]                           masked;
  logic [E-1:0]                           pick_from;
  logic [E-1:0]                           below;
  logic [E-1:0]                           grant;
  logic [ENGINE_W-1:0]                    grant_engine;
  logic [RECORD_W-1:0]                    grant_data;
  logic                                   load;
  logic [E-1:0]                           take;

  // output register
  logic                                   out_valid_q;
  logic [RECORD_W-1:0]                    out_data_q;
  logic [ENGINE_W-1:0]                    out_engine_q;
  logic [E-1:0]                           out_holds;

  // credit returns
  logic [E-1:0][OWED_W-1:0]               owed;
  logic [E-1:0][OWED_W-1:0]               owed_total;
  logic [E-1:0]                           credit_q;

  // release and readback registers
  logic [E-1:0]                           free_valid_q;
  logic [E-1:0][CTX_W-1:0]                free_ctx_q;
  logic [63:0]                            readback_word;
  logic                                   rb_valid_q;
  logic [63:0]                            rb_data_q;

  // capture the engines' buses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= eng_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_kind_q <= eng_kind;
    in_data_q <= eng_data;
  end

  always_comb begin
    for (int e = 0; e < E; e++) begin
      in_readback[e] = in_valid_q[e] & (in_kind_q[e] == CAND_READBACK);
      in_push[e] = in_valid_q[e] & (in_kind_q[e] != CAND_READBACK);
    end
  end

  // Readback words go straight to the APB block. Only the engine that was read sends one, so an OR
  // of the buses is enough.
  always_comb begin
    readback_word = '0;
    for (int e = 0; e < E; e++) begin
      readback_word = readback_word | (in_readback[e] ? in_data_q[e] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid_q <= 1'b0;
    end else begin
      rb_valid_q <= |in_readback;
    end
  end

  always_ff @(posedge clk) begin
    rb_data_q <= readback_word;
  end

  assign rb_valid = rb_valid_q;
  assign rb_data = rb_data_q;

  // per-engine buffers
  for (genvar e = 0; e < E; e++) begin : gen_engine
    for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
      assign buffer_load[e][k] = in_push[e] & (wr_ptr[e] == PTR_W'(k));

      pf_clock_gate u_gate (
        .clk     (clk),
        .enable  (buffer_load[e][k]),
        .scan_en (scan_en),
        .gclk    (buffer_clk[e][k])
      );

      always_ff @(posedge buffer_clk[e][k]) begin
        buffer[e][k] <= {in_kind_q[e] == CAND_RELEASE, in_data_q[e][RECORD_W-1:0]};
      end
    end

    assign head[e] = buffer[e][rd_ptr[e]];
    assign head_valid[e] = count[e] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_ptr[e] <= '0;
        rd_ptr[e] <= '0;
        count[e] <= '0;
      end else begin
        wr_ptr[e] <= wr_ptr[e] + PTR_W'(in_push[e]);
        rd_ptr[e] <= rd_ptr[e] + PTR_W'(pop[e]);
        count[e] <= count[e] + (PTR_W + 1)'(in_push[e]) - (PTR_W + 1)'(pop[e]);
      end
    end
  end

  // A release waits at the head until the output register holds no record of its engine.
  always_comb begin
    for (int e = 0; e < E; e++) begin
      out_holds[e] = out_valid_q & (out_engine_q == ENGINE_W'(e));
      request[e] = head_valid[e] & ~head[e][RECORD_W];
      release_go[e] = head_valid[e] & head[e][RECORD_W] & ~out_holds[e];
    end
  end

  // round robin, starting after the last engine served
  always_comb begin
    for (int e = 0; e < E; e++) begin
      upper[e] = ENGINE_W'(e) > last_q;
    end
    masked = request & upper;
    pick_from = (masked != '0) ? masked : request;
    for (int e = 0; e < E; e++) begin
      below[e] = |(pick_from & E'((1 << e) - 1));
    end
    grant = pick_from & ~below;
    grant_engine = '0;
    grant_data = '0;
    for (int e = 0; e < E; e++) begin
      grant_engine = grant_engine | (grant[e] ? ENGINE_W'(e) : '0);
      grant_data = grant_data | (grant[e] ? head[e][RECORD_W-1:0] : '0);
    end
  end

  // cand_ready goes straight to the load enable of the output register
  assign load = ~out_valid_q | cand_ready;
  assign take = load ? grant : '0;
  assign pop = take | release_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      last_q <= '0;
    end else if (load) begin
      out_valid_q <= request != '0;
      if (request != '0) begin
        last_q <= grant_engine;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data_q <= grant_data;
      out_engine_q <= grant_engine;
    end
  end

  assign cand_valid = out_valid_q;
  assign cand_data = out_data_q;

  // releases to the dispatcher
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= '0;
    end else begin
      free_valid_q <= release_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      free_ctx_q[e] <= head[e][CTX_W-1:0];
    end
  end

  assign free_valid = free_valid_q;
  assign free_ctx = free_ctx_q;

  // One credit goes back for every entry that leaves, at most one a cycle, so a readback and a
  // pop in the same cycle leave one credit owed.
  always_comb begin
    for (int e = 0; e < E; e++) begin
      owed_total[e] = owed[e] + OWED_W'(pop[e]) + OWED_W'(in_readback[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      if (!rst_n) begin
        owed[e] <= '0;
        credit_q[e] <= 1'b0;
      end else begin
        owed[e] <= owed_total[e] - OWED_W'(owed_total[e] != '0);
        credit_q[e] <= owed_total[e] != '0;
      end
    end
  end

  assign eng_credit = credit_q;

  // engine state still inside the collector
  always_comb begin
    for (int e = 0; e < E; e++) begin
      held[e] = in_valid_q[e] | head_valid[e] | out_holds[e] | free_valid_q[e] | (owed[e] != '0) | credit_q[e];
    end
  end

endmodule
