module rx_empty_miter (
  input          enable,
  input          bf_valid,
  input          bf_first,
  input  [31:0]  bf_data,
  input          blk_skip,
  input          word_ready,
  input          tx_idle,
  input          send_valid,
  input          send_first,
  input          send_last,
  input  [255:0] send_data
);

  // clocks
  // One global step is half a clk_core cycle. clk_half is high for the high half of every
  // second clk_core cycle, so both rise together on that edge.
  reg [1:0] phase = 2'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  wire clk_core = phase[0];
  wire clk_half = phase == 2'd1;
  wire half_edge = phase == 2'd0;

  // core reset, released on a clk_half edge
  reg [1:0] reset_count = 2'd0;
  reg       rst_n = 1'b0;

  always @(posedge clk_half) begin
    if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
    rst_n <= reset_count == 2'd3;
  end

  // read link flops of the sender
  reg         rd_link_valid;
  reg         rd_link_first;
  reg         rd_link_last;
  reg [255:0] rd_link_data;

  always @(posedge clk_half) begin
    rd_link_valid <= send_valid;
    rd_link_first <= send_first;
    rd_link_last <= send_last;
    rd_link_data <= send_data;
  end

  // two copies of the read path
  wire        design_credit;
  wire        design_word_valid;
  wire [63:0] design_word_data;
  wire        design_word_last;
  wire        design_accept;
  wire        design_done;
  wire        design_take;
  wire        design_idle;
  wire [1:0]  design_blocks_in_flight;
  wire [1:0]  design_accept_delay;
  wire [1:0]  design_queue_count;
  wire        design_in_frame;
  wire [7:0]  design_word_index;
  wire [3:0]  design_packet;
  wire        design_link_valid;
  wire        design_link_first;
  wire        design_link_last;
  wire [2:0]  design_write_ptr;
  wire [2:0]  design_read_ptr;
  wire [2:0]  design_credit_ptr;
  wire [3:0]  design_stage_first;
  wire [3:0]  design_stage_last;
  wire [63:0] design_control_state;

  rx_empty_path u_design (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst_n(rst_n),
    .enable(enable),
    .bf_valid(bf_valid),
    .bf_first(bf_first),
    .bf_data(bf_data),
    .blk_skip(blk_skip),
    .rd_link_valid(rd_link_valid),
    .rd_link_first(rd_link_first),
    .rd_link_last(rd_link_last),
    .rd_link_data(rd_link_data),
    .rd_link_credit(design_credit),
    .word_ready(word_ready),
    .tx_idle(tx_idle),
    .word_valid(design_word_valid),
    .word_data(design_word_data),
    .word_last(design_word_last),
    .blk_accept(design_accept),
    .blk_done(design_done),
    .beat_take(design_take),
    .idle(design_idle),
    .blocks_in_flight(design_blocks_in_flight),
    .accept_delay(design_accept_delay),
    .queue_count(design_queue_count),
    .in_frame(design_in_frame),
    .word_index(design_word_index),
    .packet(design_packet),
    .link_valid(design_link_valid),
    .link_first(design_link_first),
    .link_last(design_link_last),
    .write_ptr(design_write_ptr),
    .read_ptr(design_read_ptr),
    .credit_ptr(design_credit_ptr),
    .stage_first(design_stage_first),
    .stage_last(design_stage_last),
    .control_state(design_control_state)
  );

`ifndef LEMMA
  wire        mutant_credit;
  wire        mutant_word_valid;
  wire [63:0] mutant_word_data;
  wire        mutant_word_last;
  wire        mutant_accept;
  wire        mutant_done;
  wire        mutant_take;
  wire        mutant_idle;
  wire [1:0]  mutant_blocks_in_flight;
  wire [1:0]  mutant_accept_delay;
  wire [1:0]  mutant_queue_count;
  wire        mutant_in_frame;
  wire [7:0]  mutant_word_index;
  wire [3:0]  mutant_packet;
  wire        mutant_link_valid;
  wire        mutant_link_first;
  wire        mutant_link_last;
  wire [2:0]  mutant_write_ptr;
  wire [2:0]  mutant_read_ptr;
  wire [2:0]  mutant_credit_ptr;
  wire [3:0]  mutant_stage_first;
  wire [3:0]  mutant_stage_last;
  wire [63:0] mutant_control_state;

  rx_empty_path_mutant u_mutant (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst_n(rst_n),
    .enable(enable),
    .bf_valid(bf_valid),
    .bf_first(bf_first),
    .bf_data(bf_data),
    .blk_skip(blk_skip),
    .rd_link_valid(rd_link_valid),
    .rd_link_first(rd_link_first),
    .rd_link_last(rd_link_last),
    .rd_link_data(rd_link_data),
    .rd_link_credit(mutant_credit),
    .word_ready(word_ready),
    .tx_idle(tx_idle),
    .word_valid(mutant_word_valid),
    .word_data(mutant_word_data),
    .word_last(mutant_word_last),
    .blk_accept(mutant_accept),
    .blk_done(mutant_done),
    .beat_take(mutant_take),
    .idle(mutant_idle),
    .blocks_in_flight(mutant_blocks_in_flight),
    .accept_delay(mutant_accept_delay),
    .queue_count(mutant_queue_count),
    .in_frame(mutant_in_frame),
    .word_index(mutant_word_index),
    .packet(mutant_packet),
    .link_valid(mutant_link_valid),
    .link_first(mutant_link_first),
    .link_last(mutant_link_last),
    .write_ptr(mutant_write_ptr),
    .read_ptr(mutant_read_ptr),
    .credit_ptr(mutant_credit_ptr),
    .stage_first(mutant_stage_first),
    .stage_last(mutant_stage_last),
    .control_state(mutant_control_state)
  );
`endif

  // read link protocol of the sender
  // Credits come back the cycle after the lane's credit flop, one cycle before the top's own
  // credit flop would pass them on, so this sender may run ahead of the real one.
  reg [2:0]  credits = 3'd4;
  reg [8:0]  sent = 9'd0;
  reg [11:0] owed = 12'd0;

  always @(posedge clk_half) begin
    if (!rst_n) begin
      credits <= 3'd4;
      sent <= 9'd0;
    end else begin
      credits <= credits + {2'b00, design_credit} - {2'b00, send_valid};
      sent <= sent + {8'd0, send_valid};
    end
  end

  // beats owed by the top, 512 for each block that the lane accepted
  always @(posedge clk_core) begin
    if (!rst_n) begin
      owed <= 12'd0;
    end else begin
      owed <= owed + (design_accept ? 12'd512 : 12'd0) - {11'd0, half_edge && send_valid};
    end
  end

  always @* begin
    if (!rst_n) begin
      assume (!send_valid);
    end
    if (send_valid) begin
      assume (credits != 3'd0);
      assume (send_first == (sent[4:0] == 5'd0));
      assume (send_last == (sent[4:0] == 5'd31));
`ifndef STRAY_BEATS
      assume (owed != 12'd0);
`endif
    end
  end

  // compared from the first edge in reset on, which sets both copies alike
  reg reset_seen = 1'b0;

  always @(posedge clk_half) begin
    reset_seen <= 1'b1;
  end

  // accounting of the design's read path
  // Beats owed, beats on the link or in the lane and beats taken of the current block add up
  // to 512 for each block in flight whose acceptance has reached the header.
  wire [2:0]  staged = design_write_ptr - design_read_ptr;
  wire [3:0]  held = {1'b0, staged} + {3'd0, design_link_valid} + {3'd0, rd_link_valid};
  wire [7:0]  takes = (!design_in_frame || design_word_index <= 8'd12) ? 8'd0 : (design_word_index - 8'd9) >> 2;
  wire [8:0]  taken = {design_packet, 5'd0} + {1'b0, takes};
  wire [1:0]  pending = {1'b0, design_accept_delay[0]} + {1'b0, design_accept_delay[1]} + {1'b0, design_accept};
  wire [3:0]  open_blocks = {2'b00, design_blocks_in_flight} - {3'd0, design_done} - {2'b00, pending};
  wire [2:0]  unreturned = design_read_ptr - design_credit_ptr;

  function first_at(input [8:0] position);
    first_at = position[4:0] == 5'd0;
  endfunction

  function last_at(input [8:0] position);
    last_at = position[4:0] == 5'd31;
  endfunction

  // The invariants are proved in the lemma run and assumed in the proof run.
`ifdef LEMMA
`define INVARIANT assert
`else
`define INVARIANT assume
`endif

  always @* begin
    if (reset_seen) begin
`ifndef STRAY_BEATS
      `INVARIANT (design_blocks_in_flight <= 2'd2);
      `INVARIANT (open_blocks <= 4'd2);
      `INVARIANT ({open_blocks, 9'd0} == owed + {8'd0, held} + {4'd0, taken});
      `INVARIANT ({2'b00, design_queue_count} == open_blocks);
      `INVARIANT (sent == taken + {5'd0, held});
      `INVARIANT (design_in_frame == (design_word_index != 8'd0));
      `INVARIANT (design_word_index <= 8'd137);
      `INVARIANT (staged <= 3'd4);
      `INVARIANT (unreturned <= 3'd4);
      `INVARIANT ({5'd0, credits} + {4'd0, held} + {5'd0, unreturned} + {7'd0, design_credit} == 8'd4);
      `INVARIANT (!design_link_valid || design_link_first == first_at(taken + {6'd0, staged}));
      `INVARIANT (!design_link_valid || design_link_last == last_at(taken + {6'd0, staged}));
      `INVARIANT (staged <= 3'd0 || design_stage_first[design_read_ptr[1:0]] == first_at(taken));
      `INVARIANT (staged <= 3'd1 || design_stage_first[design_read_ptr[1:0] + 2'd1] == first_at(taken + 9'd1));
      `INVARIANT (staged <= 3'd2 || design_stage_first[design_read_ptr[1:0] + 2'd2] == first_at(taken + 9'd2));
      `INVARIANT (staged <= 3'd3 || design_stage_first[design_read_ptr[1:0] + 2'd3] == first_at(taken + 9'd3));
      `INVARIANT (staged <= 3'd0 || design_stage_last[design_read_ptr[1:0]] == last_at(taken));
      `INVARIANT (staged <= 3'd1 || design_stage_last[design_read_ptr[1:0] + 2'd1] == last_at(taken + 9'd1));
      `INVARIANT (staged <= 3'd2 || design_stage_last[design_read_ptr[1:0] + 2'd2] == last_at(taken + 9'd2));
      `INVARIANT (staged <= 3'd3 || design_stage_last[design_read_ptr[1:0] + 2'd3] == last_at(taken + 9'd3));
`endif
`ifndef LEMMA
      assert (design_control_state[63:2] == mutant_control_state[63:2]);
      assert (!design_control_state[5] || design_control_state[1:0] == mutant_control_state[1:0]);
      assert (staged <= 3'd0 || design_stage_first[design_read_ptr[1:0]] == mutant_stage_first[design_read_ptr[1:0]]);
      assert (staged <= 3'd1 || design_stage_first[design_read_ptr[1:0] + 2'd1] == mutant_stage_first[design_read_ptr[1:0] + 2'd1]);
      assert (staged <= 3'd2 || design_stage_first[design_read_ptr[1:0] + 2'd2] == mutant_stage_first[design_read_ptr[1:0] + 2'd2]);
      assert (staged <= 3'd3 || design_stage_first[design_read_ptr[1:0] + 2'd3] == mutant_stage_first[design_read_ptr[1:0] + 2'd3]);
      assert (design_idle == mutant_idle);
      assert (design_credit == mutant_credit);
      assert (design_take == mutant_take);
      assert (design_accept == mutant_accept);
      assert (design_done == mutant_done);
      assert (design_word_valid == mutant_word_valid);
      assert (design_word_last == mutant_word_last);
`endif
`ifdef TRAFFIC
      cover (design_take);
`endif
    end
  end

endmodule
