module grp_align #(
  parameter int GROUP_CONTEXTS = 8
) (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,

  input  logic              ingress_ready,
  input  logic [23:0]       j1_event,
  input  logic              visit_last,
  input  logic [4:0]        visit_slot,
  input  logic              visit_member,
  input  logic [4:0]        visit_head,
  input  logic [23:0]       visit_head_onehot,
  input  logic              visit_grouped,
  input  logic [2:0]        visit_context,
  input  logic              visit_absent,
  input  logic [8:0]        visit_fill,
  input  logic [8:0]        visit_age,

  input  logic [23:0][4:0]  source_head,
  input  logic [23:0][2:0]  source_context,
  input  logic [23:0]       source_grouped,
  input  logic [23:0]       source_valid,
  input  logic [7:0]        context_in_use,
  input  logic              map_valid,
  input  logic              threshold_valid,
  input  logic [4:0]        threshold_path,
  input  logic [8:0]        threshold_low,
  input  logic [8:0]        threshold_high,
  input  logic              swap_taken,
  input  logic              swap_done,
  input  logic [23:0]       path_changed,

  input  logic              frame_start,
  input  logic              decision_start,
  input  logic              round_prepare,
  input  logic              prepare_toh,
  input  logic              prepare_h3,
  input  logic              prepare_stuff,
  input  logic [23:0]       path_j1_mismatch,
  input  logic [23:0]       ndf_sent,

  output logic [23:0]       path_read,
  output logic [23:0]       path_running,
  output logic [23:0]       justify_increment,
  output logic [23:0]       justify_decrement,
  output logic [4:0]        eval_path,
  output logic              eval_active,
  output logic [23:0]       positive_justification,
  output logic [23:0]       negative_justification,
  output logic [7:0]        group_skew_alarm,
  output logic [7:0]        group_fill_alarm,
  output logic [7:0]        group_j1_alarm,
  output logic [7:0]        group_running
);

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] HOLD = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] ABSENT = 2'd3;

  localparam logic [8:0] FILL_GATE = 9'd4;
  localparam logic [8:0] FILL_ALARM = 9'd500;

  // Every age can be one byte off, so the spread of the ages is held to 383 to keep a 385-byte
  // skew out. The check visits come a few bytes after the latest J1, so an address expires only
  // at the fill alarm, which no aligned member may start above anyway.
  localparam logic [8:0] SKEW_LIMIT = 9'd383;
  localparam logic [8:0] J1_EXPIRY = FILL_ALARM;

  logic [23:0][1:0] state;

  // registers that load only at the end of a fill sweep
  logic sweep_end_load;
  logic sweep_end_clock;

  assign sweep_end_load = visit_last;

  clock_gate u_sweep_end_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (sweep_end_load),
    .test_enable (scan_enable),
    .gated_clock (sweep_end_clock)
  );

  // provisioning from the head slot's own source entry, held while a new map is being read
  logic [23:0] provisioned;
  logic [23:0] provisioned_now;
  logic        tables_stale;
  logic        tables_last_seen;
  logic        tables_current;

  // The context words are read between the thresholds of paths 23 and 0. After a swap they are
  // read first and are all in by the end of the member compare.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tables_stale <= 1'b1;
      tables_last_seen <= 1'b0;
    end else if (swap_taken) begin
      tables_stale <= 1'b1;
      tables_last_seen <= 1'b0;
    end else if (swap_done) begin
      tables_stale <= 1'b0;
    end else if (threshold_valid && tables_stale) begin
      if (threshold_path == 5'd23) begin
        tables_last_seen <= 1'b1;
      end else if (threshold_path == 5'd0 && tables_last_seen) begin
        tables_stale <= 1'b0;
      end
    end
  end

  assign tables_current = !tables_stale;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      provisioned <= '0;
    end else if (tables_current) begin
      provisioned <= provisioned_now;
    end
  end

  always_comb begin
    for (int h = 0; h < 24; h++) begin
      provisioned_now[h] = map_valid && source_valid[h] && source_head[h] == 5'(h)
                    && (!source_grouped[h]
                        || (int'(source_context[h]) < GROUP_CONTEXTS
                            && context_in_use[source_context[h]]));
    end
  end

  // fresh j1 count per slot, cleared by a restart sweep
  logic [23:0][1:0] fresh_count;
  logic [23:0]      j1_unseen;
  logic [23:0]      j1_old;
  logic [23:0]      restart_request;
  logic [23:0]      restart_active;
  logic             visit_restart;

  assign visit_restart = visit_member && |(restart_active & visit_head_onehot);

  // one gate per slot pair, open for the pair's visits and its j1 events
  logic [11:0] fresh_load;

  for (genvar m = 0; m < 12; m++) begin : g_fresh
    logic fresh_clock;

    assign fresh_load[m] = visit_slot[4:1] == 4'(m) || j1_event[2 * m] || j1_event[2 * m + 1];

    clock_gate u_fresh_gate (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (fresh_load[m]),
      .test_enable (scan_enable),
      .gated_clock (fresh_clock)
    );

    for (genvar s = 2 * m; s < 2 * m + 2; s++) begin : g_slot
      always_ff @(posedge fresh_clock or negedge reset_n) begin
        if (!reset_n) begin
          fresh_count[s] <= '0;
          j1_unseen[s] <= 1'b0;
          j1_old[s] <= 1'b0;
        end else begin
          // an age seen above the expiry stays marked, since ages alias past the ring
          if (j1_event[s]) begin
            j1_old[s] <= 1'b0;
          end else if (visit_slot == 5'(s) && visit_age > J1_EXPIRY) begin
            j1_old[s] <= 1'b1;
          end
          if (visit_restart && visit_slot == 5'(s)) begin
            fresh_count[s] <= j1_event[s] ? 2'd1 : 2'd0;
          end else if (j1_event[s] && fresh_count[s] != 2'd3) begin
            fresh_count[s] <= fresh_count[s] + 2'd1;
          end
          if (j1_event[s]) begin
            j1_unseen[s] <= 1'b1;
          end else if (visit_slot == 5'(s)) begin
            j1_unseen[s] <= 1'b0;
          end
        end
      end
    end
  end

  logic [1:0] visit_count;
  logic       visit_unseen;
  logic       visit_old;

  always_comb begin
    visit_count = '0;
    visit_unseen = 1'b0;
    visit_old = 1'b0;
    for (int s = 0; s < 24; s++) begin
      if (visit_slot == 5'(s)) begin
        visit_count = fresh_count[s];
        visit_unseen = j1_unseen[s];
        visit_old = j1_old[s];
      end
    end
  end

  // per-path thresholds, the middle of the window kept
  logic [23:0][8:0] middle;
  logic [8:0]       threshold_middle;
  logic [23:0]      middle_load;

  assign threshold_middle = 9'(({1'b0, threshold_low} + {1'b0, threshold_high}) >> 1);

  for (genvar h = 0; h < 24; h++) begin : g_middle
    logic middle_clock;

    assign middle_load[h] = threshold_valid && threshold_path == 5'(h);

    clock_gate u_middle_gate (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (middle_load[h]),
      .test_enable (scan_enable),
      .gated_clock (middle_clock)
    );

    always_ff @(posedge middle_clock or negedge reset_n) begin
      if (!reset_n) begin
        middle[h] <= '0;
      end else begin
        middle[h] <= threshold_middle;
      end
    end
  end

  // sweep accumulators, one slot per cycle
  logic [8:0] visit_middle;
  logic [8:0] visit_minimum;

  always_comb begin
    visit_middle = '0;
    for (int h = 0; h < 24; h++) begin
      if (visit_head_onehot[h]) begin
        visit_middle = visit_middle | middle[h];
      end
    end
  end

  logic [23:0] sweep_member;
  logic [23:0] sweep_fresh;
  logic [23:0] sweep_absent;
  logic [23:0] sweep_gate;
  logic [23:0] sweep_middle;
  logic [23:0] sweep_over;
  logic [23:0] sweep_third;
  logic [23:0] sweep_unseen;
  logic [23:0] next_member;
  logic [23:0] next_fresh;
  logic [23:0] next_absent;
  logic [23:0] next_gate;
  logic [23:0] next_middle;
  logic [23:0] next_over;
  logic [23:0] next_third;
  logic [23:0] next_unseen;

  always_comb begin
    for (int h = 0; h < 24; h++) begin
      next_member[h] = sweep_member[h];
      next_fresh[h] = sweep_fresh[h];
      next_absent[h] = sweep_absent[h];
      next_gate[h] = sweep_gate[h];
      next_middle[h] = sweep_middle[h];
      next_over[h] = sweep_over[h];
      next_third[h] = sweep_third[h];
      next_unseen[h] = sweep_unseen[h];
      if (visit_head_onehot[h]) begin
        next_member[h] = 1'b1;
        next_fresh[h] = sweep_fresh[h] && visit_count != 2'd0 && !restart_active[h];
        next_absent[h] = sweep_absent[h] || visit_absent;
        next_gate[h] = sweep_gate[h] && visit_fill >= FILL_GATE;
        next_middle[h] = sweep_middle[h] && visit_fill >= visit_middle;
        next_over[h] = sweep_over[h] || visit_fill > FILL_ALARM;
        next_third[h] = sweep_third[h] || visit_count == 2'd3;
        next_unseen[h] = sweep_unseen[h] || visit_unseen;
      end
    end
  end

  logic [23:0] path_member;
  logic [23:0] path_fresh;
  logic [23:0] path_absent;
  logic [23:0] path_gate;
  logic [23:0] path_wanted;

  logic [23:0] sweep_flags_load;

  for (genvar h = 0; h < 24; h++) begin : g_sweep_flags
    logic sweep_flags_clock;

    assign sweep_flags_load[h] = visit_head_onehot[h] || visit_last;

    clock_gate u_sweep_flags_gate (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (sweep_flags_load[h]),
      .test_enable (scan_enable),
      .gated_clock (sweep_flags_clock)
    );

    always_ff @(posedge sweep_flags_clock or negedge reset_n) begin
      if (!reset_n) begin
        sweep_member[h] <= 1'b0;
        sweep_fresh[h] <= 1'b1;
        sweep_absent[h] <= 1'b0;
        sweep_gate[h] <= 1'b1;
        sweep_middle[h] <= 1'b1;
        sweep_over[h] <= 1'b0;
        sweep_third[h] <= 1'b0;
        sweep_unseen[h] <= 1'b0;
      end else if (visit_last) begin
        sweep_member[h] <= 1'b0;
        sweep_fresh[h] <= 1'b1;
        sweep_absent[h] <= 1'b0;
        sweep_gate[h] <= 1'b1;
        sweep_middle[h] <= 1'b1;
        sweep_over[h] <= 1'b0;
        sweep_third[h] <= 1'b0;
        sweep_unseen[h] <= 1'b0;
      end else begin
        sweep_member[h] <= next_member[h];
        sweep_fresh[h] <= next_fresh[h];
        sweep_absent[h] <= next_absent[h];
        sweep_gate[h] <= next_gate[h];
        sweep_middle[h] <= next_middle[h];
        sweep_over[h] <= next_over[h];
        sweep_third[h] <= next_third[h];
        sweep_unseen[h] <= next_unseen[h];
      end
    end
  end

  always_ff @(posedge sweep_end_clock or negedge reset_n) begin
    if (!reset_n) begin
      path_member <= '0;
      path_fresh <= '0;
      path_absent <= '0;
      path_gate <= '0;
    end else begin
      path_member <= next_member;
      path_fresh <= next_fresh;
      path_absent <= next_absent;
      path_gate <= next_gate;
    end
  end

  // minimum fill per path, a single-cycle read, compare and write-back
  logic [23:0][8:0] frame_minimum;
  logic             decide;
  logic [4:0]       decide_path;

  always_comb begin
    visit_minimum = '0;
    for (int h = 0; h < 24; h++) begin
      if (visit_head_onehot[h]) begin
        visit_minimum = visit_minimum | frame_minimum[h];
      end
    end
  end

  // The compare stays inside the gated register, because it closes the one-cycle fill read,
  // compare and write-back path and would lengthen it as part of the enable.
  logic [23:0] frame_minimum_load;

  for (genvar h = 0; h < 24; h++) begin : g_frame_minimum
    logic frame_minimum_clock;

    assign frame_minimum_load[h] = visit_head_onehot[h] || (decide && decide_path == 5'(h));

    clock_gate u_frame_minimum_gate (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (frame_minimum_load[h]),
      .test_enable (scan_enable),
      .gated_clock (frame_minimum_clock)
    );

    always_ff @(posedge frame_minimum_clock or negedge reset_n) begin
      if (!reset_n) begin
        frame_minimum[h] <= '1;
      end else if (decide && decide_path == 5'(h)) begin
        frame_minimum[h] <= '1;
      end else if (visit_head_onehot[h] && visit_fill < visit_minimum) begin
        frame_minimum[h] <= visit_fill;
      end
    end
  end

  // alignment check of one waiting path per sweep
  logic [23:0] candidate;
  logic [4:0]  candidate_path;
  logic        candidate_found;

  always_comb begin
    for (int h = 0; h < 24; h++) begin
      candidate[h] = state[h] == WAIT && path_member[h] && path_fresh[h] && path_wanted[h]
                  && !path_absent[h] && !restart_request[h] && ingress_ready;
    end
    candidate_path = '0;
    candidate_found = 1'b0;
    for (int h = 23; h >= 0; h--) begin
      if (candidate[h]) begin
        candidate_path = 5'(h);
        candidate_found = 1'b1;
      end
    end
  end

  logic       eval_member;
  logic       eval_fresh;
  logic       eval_absent;
  logic [8:0] eval_minimum_age;
  logic [8:0] eval_maximum_age;
  logic       eval_visit;
  logic       eval_done;
  logic [4:0] eval_done_path;

  assign eval_visit = eval_active && visit_member && visit_head == eval_path;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      eval_done <= 1'b0;
    end else begin
      eval_done <= 1'b0;
      if (visit_last) begin
        eval_done <= eval_active;
      end
    end
  end

  always_ff @(posedge sweep_end_clock or negedge reset_n) begin
    if (!reset_n) begin
      eval_active <= 1'b0;
      eval_path <= '0;
      eval_done_path <= '0;
    end else begin
      eval_done_path <= eval_path;
      eval_active <= candidate_found;
      eval_path <= candidate_path;
    end
  end

  logic eval_load;
  logic eval_clock;

  assign eval_load = eval_visit || visit_last;

  clock_gate u_eval_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (eval_load),
    .test_enable (scan_enable),
    .gated_clock (eval_clock)
  );

  always_ff @(posedge eval_clock or negedge reset_n) begin
    if (!reset_n) begin
      eval_member <= 1'b0;
      eval_fresh <= 1'b1;
      eval_absent <= 1'b0;
      eval_minimum_age <= '1;
      eval_maximum_age <= '0;
    end else begin
      if (eval_visit) begin
        eval_member <= 1'b1;
        eval_fresh <= eval_fresh && visit_count != 2'd0 && !visit_old && visit_age <= J1_EXPIRY
                   && !restart_active[eval_path];
        eval_absent <= eval_absent || visit_absent;
        if (visit_age < eval_minimum_age) begin
          eval_minimum_age <= visit_age;
        end
        if (visit_age > eval_maximum_age) begin
          eval_maximum_age <= visit_age;
        end
      end
      if (visit_last) begin
        eval_member <= 1'b0;
        eval_fresh <= 1'b1;
        eval_absent <= 1'b0;
        eval_minimum_age <= '1;
        eval_maximum_age <= '0;
      end
    end
  end

  // the last visit of the sweep is folded in before the check
  logic [8:0] spread;
  logic       eval_last_member;

  assign eval_last_member = eval_visit && visit_last;

  logic [8:0] final_minimum;
  logic [8:0] final_maximum;
  logic       final_ok;

  always_comb begin
    final_minimum = eval_minimum_age;
    final_maximum = eval_maximum_age;
    final_ok = eval_member && eval_fresh && !eval_absent;
    if (eval_last_member) begin
      if (visit_age < final_minimum) begin
        final_minimum = visit_age;
      end
      if (visit_age > final_maximum) begin
        final_maximum = visit_age;
      end
      final_ok = eval_fresh && !eval_absent && visit_count != 2'd0 && !visit_absent && !visit_old
              && visit_age <= J1_EXPIRY && !restart_active[eval_path];
    end
  end

  logic [8:0] done_minimum;
  logic [8:0] done_maximum;

  logic eval_final_ok;

  always_ff @(posedge sweep_end_clock or negedge reset_n) begin
    if (!reset_n) begin
      done_minimum <= '0;
      done_maximum <= '0;
      eval_final_ok <= 1'b0;
    end else begin
      done_minimum <= final_minimum;
      done_maximum <= final_maximum;
      eval_final_ok <= final_ok;
    end
  end

  assign spread = done_maximum - done_minimum;

  logic commit;

  // the latest member must still be below the hold point, else the next j1 is taken
  logic [8:0] done_middle;

  always_comb begin
    done_middle = '0;
    for (int h = 0; h < 24; h++) begin
      if (eval_done_path == 5'(h)) begin
        done_middle = middle[h];
      end
    end
  end

  assign commit = eval_done && eval_final_ok && spread <= SKEW_LIMIT && done_minimum < done_middle
               && state[eval_done_path] == WAIT && !restart_request[eval_done_path];

  // decision at the threshold visit after the decision window opens
  logic [23:0] decision_pending;
  logic [8:0]  decision_low;
  logic [8:0]  decision_high;
  logic [8:0]  decision_minimum;
  logic        decision_allowed;

  logic [23:0][1:0] spacing;
  logic [23:0]      next_increment;
  logic [23:0]      next_decrement;
  logic             apply_waiting;
  logic             apply;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decide <= 1'b0;
      decide_path <= '0;
      decision_low <= '0;
      decision_high <= '0;
      decision_minimum <= '0;
      decision_allowed <= 1'b0;
    end else begin
      decide <= threshold_valid && decision_pending[threshold_path];
      decide_path <= threshold_path;
      decision_low <= threshold_low;
      decision_high <= threshold_high;
      decision_minimum <= frame_minimum[threshold_path];
      decision_allowed <= state[threshold_path] == RUN && spacing[threshold_path] == 2'd3;
    end
  end

  // a swap at this boundary holds the decisions until the member sets are compared
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      apply_waiting <= 1'b0;
    end else if (swap_taken) begin
      apply_waiting <= 1'b1;
    end else if (swap_done) begin
      apply_waiting <= 1'b0;
    end
  end

  assign apply = (frame_start && !apply_waiting && !swap_taken) || (swap_done && apply_waiting);

  // realignment causes
  logic [23:0] restart;

  always_comb begin
    for (int h = 0; h < 24; h++) begin
      restart[h] = !ingress_ready
                || (swap_done && path_changed[h])
                || (state[h] == RUN && path_j1_mismatch[h])
                || (state[h] == RUN && round_prepare && !path_gate[h])
                || (visit_last && (state[h] == RUN || state[h] == HOLD) && next_over[h])
                || (visit_last && state[h] == WAIT && next_third[h] && !restart_request[h]
                    && !restart_active[h]);
    end
  end

  // path state
  logic [23:0] hold_armed;
  logic [23:0] alarm_skew;
  logic [23:0] alarm_fill;
  logic [23:0] alarm_j1;

  always_ff @(posedge sweep_end_clock or negedge reset_n) begin
    if (!reset_n) begin
      restart_active <= '0;
    end else begin
      restart_active <= restart_request;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      positive_justification <= '0;
      negative_justification <= '0;
    end else begin
      positive_justification <= ndf_sent & justify_increment;
      negative_justification <= ndf_sent & justify_decrement;
    end
  end

  // The enable widens some per-path terms to unit events (decide, eval_done for commit,
  // frame_start and swap_done for apply), which keeps it off the commit compare and the swap flags.
  logic        path_state_event;
  logic [23:0] path_state_load;

  assign path_state_event = visit_last || eval_done || decide || decision_start || frame_start
                         || swap_done || !ingress_ready;

  for (genvar h = 0; h < 24; h++) begin : g_path_state
    logic path_state_clock;

    assign path_state_load[h] = path_state_event || visit_slot == 5'(h) || ndf_sent[h]
                             || path_j1_mismatch[h] || (round_prepare && !path_gate[h])
                             || (state[h] != ABSENT && !provisioned[h]);

    clock_gate u_path_state_gate (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (path_state_load[h]),
      .test_enable (scan_enable),
      .gated_clock (path_state_clock)
    );

    always_ff @(posedge path_state_clock or negedge reset_n) begin
      if (!reset_n) begin
        state[h] <= WAIT;
        hold_armed[h] <= 1'b0;
        restart_request[h] <= 1'b0;
        path_wanted[h] <= 1'b0;
        alarm_skew[h] <= 1'b0;
        alarm_fill[h] <= 1'b0;
        alarm_j1[h] <= 1'b0;
        decision_pending[h] <= 1'b0;
        spacing[h] <= '0;
        next_increment[h] <= 1'b0;
        next_decrement[h] <= 1'b0;
        justify_increment[h] <= 1'b0;
        justify_decrement[h] <= 1'b0;
      end else begin
        // frame boundary and decisions
        if (decision_start) begin
          decision_pending[h] <= 1'b1;
        end
        if (decide && decide_path == 5'(h)) begin
          decision_pending[h] <= 1'b0;
          next_decrement[h] <= decision_allowed && decision_minimum > decision_high;
          next_increment[h] <= decision_allowed && decision_minimum < decision_low
                            && !(decision_minimum > decision_high);
        end
        if (frame_start) begin
          justify_increment[h] <= 1'b0;
          justify_decrement[h] <= 1'b0;
          if (spacing[h] != 2'd3) begin
            spacing[h] <= spacing[h] + 2'd1;
          end
        end
        if (apply) begin
          next_increment[h] <= 1'b0;
          next_decrement[h] <= 1'b0;
          if (!(swap_done && path_changed[h]) && state[h] == RUN) begin
            justify_increment[h] <= next_increment[h];
            justify_decrement[h] <= next_decrement[h];
            if (next_increment[h] || next_decrement[h]) begin
              spacing[h] <= '0;
            end
          end
        end

        // A justification is counted only once a first member has sent it in H1/H2. The flags
        // are therefore kept through a restart until the next frame, and cleared on entry to RUN.
        if (ndf_sent[h]) begin
          spacing[h] <= '0;
        end
        if (visit_last && state[h] == HOLD && hold_armed[h] && next_middle[h] && next_member[h]) begin
          justify_increment[h] <= 1'b0;
          justify_decrement[h] <= 1'b0;
        end

        // alarms, emitted at the head slot's own visit
        if (visit_slot == 5'(h)) begin
          alarm_skew[h] <= 1'b0;
          alarm_fill[h] <= 1'b0;
          alarm_j1[h] <= 1'b0;
        end
        if (state[h] == RUN && path_j1_mismatch[h]) begin
          alarm_j1[h] <= 1'b1;
        end
        if (visit_last && (state[h] == RUN || state[h] == HOLD) && next_over[h]) begin
          alarm_fill[h] <= 1'b1;
        end
        if (visit_last && state[h] == WAIT && next_third[h] && !restart_request[h] && !restart_active[h]) begin
          alarm_skew[h] <= 1'b1;
        end

        if (visit_last) begin
          path_wanted[h] <= (path_wanted[h] && !(candidate_found && candidate_path == 5'(h)))
                         || next_unseen[h];
        end

        if (visit_last && state[h] == HOLD) begin
          hold_armed[h] <= 1'b1;
        end

        if (state[h] != ABSENT && (!provisioned[h] || (visit_last && next_absent[h]))) begin
          state[h] <= ABSENT;
          restart_request[h] <= 1'b0;
        end else if (state[h] == ABSENT) begin
          if (visit_last && !next_absent[h] && provisioned[h] && ingress_ready) begin
            state[h] <= WAIT;
            restart_request[h] <= 1'b1;
            path_wanted[h] <= 1'b0;
          end
        end else if (restart[h]) begin
          state[h] <= WAIT;
          restart_request[h] <= 1'b1;
          path_wanted[h] <= 1'b0;
        end else begin
          if (visit_last) begin
            restart_request[h] <= 1'b0;
          end
          if (commit && eval_done_path == 5'(h)) begin
            state[h] <= HOLD;
            hold_armed[h] <= 1'b0;
          end
          if (visit_last && state[h] == HOLD && hold_armed[h] && next_middle[h] && next_member[h]) begin
            state[h] <= RUN;
            spacing[h] <= '0;
          end
        end
      end
    end
  end

  apply_on_event : assert property (
    @(posedge clock) disable iff (!reset_n) !apply || frame_start || swap_done
  );

  commit_on_done : assert property (
    @(posedge clock) disable iff (!reset_n) !commit || eval_done
  );

  // read requests of the next round
  logic path_read_load;
  logic path_read_clock;

  assign path_read_load = round_prepare;

  clock_gate u_path_read_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (path_read_load),
    .test_enable (scan_enable),
    .gated_clock (path_read_clock)
  );

  always_ff @(posedge path_read_clock or negedge reset_n) begin
    if (!reset_n) begin
      path_read <= '0;
    end else begin
      for (int h = 0; h < 24; h++) begin
        if (prepare_toh) begin
          path_read[h] <= state[h] == RUN && path_gate[h] && prepare_h3 && justify_decrement[h];
        end else begin
          path_read[h] <= state[h] == RUN && path_gate[h] && !(prepare_stuff && justify_increment[h]);
        end
      end
    end
  end

  assign path_running = {
    state[23] == RUN, state[22] == RUN, state[21] == RUN, state[20] == RUN,
    state[19] == RUN, state[18] == RUN, state[17] == RUN, state[16] == RUN,
    state[15] == RUN, state[14] == RUN, state[13] == RUN, state[12] == RUN,
    state[11] == RUN, state[10] == RUN, state[9] == RUN, state[8] == RUN,
    state[7] == RUN, state[6] == RUN, state[5] == RUN, state[4] == RUN,
    state[3] == RUN, state[2] == RUN, state[1] == RUN, state[0] == RUN
  };

  // group context outputs
  logic       visit_is_head;
  logic [7:0] running_sweep;
  logic [23:0] visit_onehot;

  always_comb begin
    for (int h = 0; h < 24; h++) begin
      visit_onehot[h] = visit_slot == 5'(h);
    end
  end

  assign visit_is_head = visit_member && visit_grouped && visit_head == visit_slot
                      && int'(visit_context) < GROUP_CONTEXTS;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      group_skew_alarm <= '0;
      group_fill_alarm <= '0;
      group_j1_alarm <= '0;
      running_sweep <= '0;
    end else begin
      group_skew_alarm <= '0;
      group_fill_alarm <= '0;
      group_j1_alarm <= '0;
      if (visit_is_head) begin
        group_skew_alarm[visit_context] <= |(alarm_skew & visit_onehot);
        group_fill_alarm[visit_context] <= |(alarm_fill & visit_onehot);
        group_j1_alarm[visit_context] <= |(alarm_j1 & visit_onehot);
      end
      if (visit_last) begin
        running_sweep <= '0;
      end else if (visit_is_head && |(path_running & visit_onehot)) begin
        running_sweep[visit_context] <= 1'b1;
      end
    end
  end

  always_ff @(posedge sweep_end_clock or negedge reset_n) begin
    if (!reset_n) begin
      group_running <= '0;
    end else begin
      group_running <= running_sweep
                    | ((visit_is_head && |(path_running & visit_onehot)) ? 8'(1) << visit_context : 8'd0);
    end
  end

endmodule
