// ----------------------------------------------------------------------------
// hint_mutant_miter.sv  Sweep unit beside its mutant, same inputs
// ----------------------------------------------------------------------------

// Each copy's registers are brought out as ports of the same name before this
// file is read (expose -dff), so that the start state and the invariant can
// name them.
module hint_mutant_miter
  import mvcc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [TS_W-1:0]     watermark,
  input  logic                sweep_issue,
  input  logic                pointer_busy,
  input  logic                pointer_done,
  input  logic                anchor_found,
  input  logic [2:0]          anchor_way_next,
  input  logic [TAG_W-1:0]    anchor_tag_next,
  input  logic                hint_load,
  input  logic [BUCKET_W-1:0] hint_bucket_next,
  input  logic [TAG_W-1:0]    hint_tag_next
);

  typedef struct packed {
    logic                sweep_valid;
    logic                sweep_pointer;
    logic [BUCKET_W-1:0] sweep_bucket;
    logic [TAG_W-1:0]    sweep_tag;
    logic [TS_W-1:0]     sweep_limit;
    logic                anchor_valid;
    logic [2:0]          anchor_way;
  } ports_t;

  typedef struct packed {
    logic [TS_W-1:0]     limit_q;
    logic                round_flag;
    logic                round_active;
    logic [BUCKET_W-1:0] pointer;
    logic [TAG_W-1:0]    anchor_tag;
    logic                hint_valid;
    logic [BUCKET_W-1:0] hint_bucket;
    logic [TAG_W-1:0]    hint_tag;
    logic [1:0]          turns;
  } state_t;

  ports_t original_out;
  ports_t mutant_out;
  state_t original_state;
  state_t mutant_state;

  // ==========================================================================
  // Design and mutant
  // ==========================================================================

  mvcc_slice_sweep original (
    .clk              (clk),
    .rst_n            (rst_n),
    .watermark        (watermark),
    .sweep_issue      (sweep_issue),
    .pointer_busy     (pointer_busy),
    .sweep_valid      (original_out.sweep_valid),
    .sweep_pointer    (original_out.sweep_pointer),
    .sweep_bucket     (original_out.sweep_bucket),
    .sweep_tag        (original_out.sweep_tag),
    .sweep_limit      (original_out.sweep_limit),
    .anchor_valid     (original_out.anchor_valid),
    .anchor_way       (original_out.anchor_way),
    .pointer_done     (pointer_done),
    .anchor_found     (anchor_found),
    .anchor_way_next  (anchor_way_next),
    .anchor_tag_next  (anchor_tag_next),
    .hint_load        (hint_load),
    .hint_bucket_next (hint_bucket_next),
    .hint_tag_next    (hint_tag_next),
    .limit_q          (original_state.limit_q),
    .round_flag       (original_state.round_flag),
    .round_active     (original_state.round_active),
    .pointer          (original_state.pointer),
    .anchor_tag       (original_state.anchor_tag),
    .hint_valid       (original_state.hint_valid),
    .hint_bucket      (original_state.hint_bucket),
    .hint_tag         (original_state.hint_tag),
    .turns            (original_state.turns)
  );

  mvcc_slice_sweep_mutant mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .watermark        (watermark),
    .sweep_issue      (sweep_issue),
    .pointer_busy     (pointer_busy),
    .sweep_valid      (mutant_out.sweep_valid),
    .sweep_pointer    (mutant_out.sweep_pointer),
    .sweep_bucket     (mutant_out.sweep_bucket),
    .sweep_tag        (mutant_out.sweep_tag),
    .sweep_limit      (mutant_out.sweep_limit),
    .anchor_valid     (mutant_out.anchor_valid),
    .anchor_way       (mutant_out.anchor_way),
    .pointer_done     (pointer_done),
    .anchor_found     (anchor_found),
    .anchor_way_next  (anchor_way_next),
    .anchor_tag_next  (anchor_tag_next),
    .hint_load        (hint_load),
    .hint_bucket_next (hint_bucket_next),
    .hint_tag_next    (hint_tag_next),
    .limit_q          (mutant_state.limit_q),
    .round_flag       (mutant_state.round_flag),
    .round_active     (mutant_state.round_active),
    .pointer          (mutant_state.pointer),
    .anchor_tag       (mutant_state.anchor_tag),
    .hint_valid       (mutant_state.hint_valid),
    .hint_bucket      (mutant_state.hint_bucket),
    .hint_tag         (mutant_state.hint_tag),
    .turns            (mutant_state.turns)
  );

  // ==========================================================================
  // Common start state
  // ==========================================================================

  // Both copies power up in one arbitrary state, as the design and its
  // mutant do in the same netlist. The reset input stays free throughout.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (original_state == mutant_state);
      assume (original_out.anchor_valid == mutant_out.anchor_valid);
      assume (original_out.anchor_way == mutant_out.anchor_way);
    end
  end

  // ==========================================================================
  // Invariant
  // ==========================================================================

  // Every register but the hint's bucket and tag, and those two while a hint
  // is pending
  always_comb begin
    state_limit:   assert (original_state.limit_q == mutant_state.limit_q);
    state_round:   assert (original_state.round_flag == mutant_state.round_flag &&
                           original_state.round_active == mutant_state.round_active);
    state_pointer: assert (original_state.pointer == mutant_state.pointer);
    state_anchor:  assert (original_state.anchor_tag == mutant_state.anchor_tag);
    state_turns:   assert (original_state.turns == mutant_state.turns);
    state_hint:    assert (original_state.hint_valid == mutant_state.hint_valid);
    pending_hint:  assert (!original_state.hint_valid ||
                           (original_state.hint_bucket == mutant_state.hint_bucket &&
                            original_state.hint_tag == mutant_state.hint_tag));
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The slice reads the sweep word's bucket and tag only in a cycle with
  // sweep_issue, which needs sweep_valid, so they are compared in those
  // cycles. With RAW_PORTS they are compared in every cycle.
  logic word_read;

`ifdef RAW_PORTS
  assign word_read = 1'b1;
`else
  assign word_read = original_out.sweep_valid;
`endif

  always_comb begin
    port_valid:   assert (original_out.sweep_valid == mutant_out.sweep_valid);
    port_pointer: assert (original_out.sweep_pointer == mutant_out.sweep_pointer);
    port_limit:   assert (original_out.sweep_limit == mutant_out.sweep_limit);
    port_anchor:  assert (original_out.anchor_valid == mutant_out.anchor_valid &&
                          original_out.anchor_way == mutant_out.anchor_way);
    port_bucket:  assert (!word_read || original_out.sweep_bucket == mutant_out.sweep_bucket);
    port_tag:     assert (!word_read || original_out.sweep_tag == mutant_out.sweep_tag);
  end

endmodule
