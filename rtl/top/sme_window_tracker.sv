module sme_window_tracker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init_done,

  input  logic [33:0]       comb_data,
  input  logic              comb_valid,
  input  logic              comb_first,
  input  logic [3:0]        comb_tag,
  input  logic              comb_abort,
  output logic              accept_ready,

  input  logic              list_start,
  input  logic [3:0]        list_tag,
  output logic              list_clear,

  input  logic [15:0][31:0] seg_desc_a,
  input  logic [15:0][31:0] seg_desc_b,

  output logic              ctx_rd_en,
  output logic [7:0]        ctx_rd_addr,
  input  logic [31:0]       ctx_rd_data,

  output logic              seg_open,
  output logic [7:0]        seg_open_users,
  input  logic              seg_closed,

  output logic              seg_start,
  output logic [3:0]        seg_tag,
  output logic              seg_format,
  output logic [9:0]        seg_ext_margin,
  output logic              seg_abort,
  output logic              seg_done,

  output logic              lead_valid,
  output logic [7:0]        lead_tap,
  input  logic [15:0]       tap_history,
  input  logic [17:0]       tap_threshold,
  output logic              update_valid,
  output logic [7:0]        update_tap,
  output logic [13:0]       update_log,

  output logic              floor_read,
  output logic [7:0]        floor_addr,
  output logic              noise_close,
  output logic [41:0]       noise_sum,
  output logic [8:0]        noise_count,
  output logic [7:0]        noise_addr,
  output logic              noise_update,
  output logic              noise_leak,
  output logic [3:0]        noise_free,
  output logic [1:0]        noise_peak,
  output logic [4:0][16:0]  noise_energy,

  output logic              list_push,
  output logic [13:0]       list_entry,
  output logic              result_push,
  output logic [6:0]        result_slot,
  output logic [21:0]       result_entry,
  output logic              miss_push,
  output logic [6:0]        miss_slot
);

  localparam int LEAD = 12;
  localparam int QUEUE_DEPTH = 144;
  localparam int SRS_USERS = 48;

  typedef enum logic [1:0] {
    IDLE,
    BASE,
    EXTEND,
    ENDING
  } window_t;

  typedef struct packed {
    logic [7:0] start;
    logic [3:0] length;
    logic [1:0] lag;
    logic [3:0] ext_count;
  } user_t;

  // segment parameters
  logic        seg_active;
  logic        seg_closed_seen;
  logic        class_finished;
  logic        first_tap;
  logic        list_armed;
  logic [3:0]  armed_tag;
  logic        list_match;
  logic        fetch_begin;
  logic [3:0]  fetch_tag;
  logic [31:0] fetch_desc_a;
  logic [31:0] fetch_desc_b;
  logic [4:0]  fetch_prb_field;
  logic [7:0]  fetch_users;
  logic        fetch_running;
  logic [3:0]  phase;
  logic        format;
  logic        leak;
  logic [7:0]  period_mask;
  logic [4:0]  prb_count;
  logic [11:0] cs_step;
  logic [7:0]  list_users;
  logic [3:0]  ext_thr;
  logic        leak_enable;

  // user fetch
  logic [7:0]  fetch_left;
  logic [7:0]  fetch_addr;
  logic        fetch_marker_done;
  logic [1:0]  read_valid;
  logic [7:0]  read_index [2];
  logic        issue;
  logic [3:0]  in_flight;
  logic        issue_replay;
  logic [2:0]  read_replayed;
  logic        list_idle;

  // users read while the queue was full, by context index
  logic [7:0]  places_taken;
  logic [7:0]  replay_places;
  logic        room;
  logic        defer;
  logic        deferring;
  logic [31:0][7:0] pending;
  logic [7:0]  frontier;
  logic [7:0]  replay_addr;
  logic        replay_open;
  logic [7:0]  replay_chunk;
  logic        replay_hit;
  logic [2:0]  replay_offset;
  logic [7:0]  replay_target;

  logic        s1_valid;
  logic        s1_mark;
  logic        s1_scanned;
  logic        s1_replayed;
  logic [7:0]  s1_index;
  logic [3:0]  s1_prb;
  logic [1:0]  s1_pre;
  logic [3:0]  s1_len;
  logic [3:0]  s1_ext;
  logic [15:0] s1_product;

  logic        s2_valid;
  logic        s2_mark;
  logic [7:0]  s2_index;
  logic [3:0]  s2_prb;
  logic [1:0]  s2_pre;
  logic [3:0]  s2_len;
  logic [3:0]  s2_ext;
  logic [7:0]  s2_nominal;
  logic [7:0]  s2_offset;
  logic [7:0]  s2_region_start;
  logic [7:0]  s2_region_end;
  logic [7:0]  s1_shift;

  logic        s3_valid;
  logic        s3_mark;
  logic [7:0]  s3_index;
  logic [3:0]  s3_prb;
  logic [3:0]  s3_len;
  logic [3:0]  s3_ext;
  logic [7:0]  s3_nominal;
  logic [7:0]  s3_start;
  logic [7:0]  s3_region_end;
  logic [8:0]  s3_end_raw;
  logic [7:0]  s3_end;
  logic        s3_same_region;
  logic [8:0]  s3_limit;

  // held user, waiting for the next user of its region
  logic        hold_valid;
  logic [7:0]  hold_index;
  logic [3:0]  hold_prb;
  logic [3:0]  hold_ext;
  logic [7:0]  hold_nominal;
  logic [7:0]  hold_start;
  logic [7:0]  hold_end;
  logic [7:0]  hold_region_end;
  logic        hold_flush;
  logic        hold_release;
  logic        hold_has_next;
  logic [7:0]  hold_window_end;
  logic [7:0]  hold_reach;
  logic [7:0]  hold_room;

  // window bounds of the released user
  logic        bound_valid;
  logic [7:0]  bound_index;
  logic [3:0]  bound_prb;
  logic [7:0]  bound_nominal;
  logic [7:0]  bound_start;
  logic [7:0]  bound_window_end;
  logic [3:0]  bound_ext_count;
  logic [8:0]  bound_reach;
  logic        bound_collides;

  // cursor bounds of the region
  logic        cursor_valid;
  logic [3:0]  cursor_prb;
  logic [8:0]  cursor_low;
  logic [8:0]  cursor_high;
  logic        new_region;
  logic [8:0]  region_low;
  logic [8:0]  region_high;
  logic        bound_empty;
  logic        bound_settled;
  logic [3:0]  upstream;

  // user queue, places written in turn, with the head held apart
  logic [13:0] queue_window [QUEUE_DEPTH];
  logic [3:0]  queue_extension [SRS_USERS];
  logic [7:0]  queue_count;
  logic [7:0]  write_place;
  logic [7:0]  next_place;
  logic [7:0]  place_after;
  logic [QUEUE_DEPTH-1:0] after_select;
  logic [13:0] after_window;
  logic [3:0]  after_extension;
  logic        queue_one;
  logic        queue_two;
  logic [13:0] after_window_taken;
  logic [3:0]  after_extension_taken;
  logic [13:0] next_window_kept;
  logic [3:0]  next_extension_kept;
  logic        head_from_push;
  logic        head_load;
  logic [13:0] next_window;
  logic [3:0]  next_extension;
  user_t       next_head;
  logic [7:0]  queue_used;
  logic        queue_push;
  logic        queue_pop;
  user_t       queue_in;
  user_t       head;
  logic        head_valid;
  logic [7:0]  head_end;
  logic [7:0]  head_nominal;
  logic [6:0]  pop_slot;

  // classifier
  logic        class_run;
  logic [8:0]  tap;
  logic        in_taps;
  window_t     mode;
  logic [7:0]  cur_end;
  logic [3:0]  ext_left;
  logic [6:0]  cur_slot;
  logic        head_due;
  logic        current_owns;
  logic signed [15:0] peak_history;
  logic        start_next;
  logic        missed;
  logic        own;
  logic        close_window;
  logic        extend_ok;
  logic        noise_tap;
  logic        lead_run;
  logic [8:0]  lead_count;

  logic [33:0] delay_line [LEAD];

  // accumulator stage
  logic        acc_valid;
  logic        acc_own;
  logic        acc_first;
  logic        acc_close;
  logic        acc_noise;
  logic        acc_region_first;
  logic        acc_region_last;
  logic [7:0]  acc_tap;
  logic [7:0]  acc_nominal;
  logic [6:0]  acc_slot;
  logic [33:0] acc_energy;
  logic [38:0] signal_sum;
  logic [33:0] peak_energy;
  logic [7:0]  peak_tap;
  logic [7:0]  user_nominal;
  logic [41:0] free_sum;
  logic [8:0]  free_count;
  logic        close_pending;
  logic [3:0]  close_region;

  // strongest windowed tap of the prb
  logic [16:0] recent [2];
  logic        prb_found;
  logic        prb_better;
  logic [3:0]  prb_peak_tap;
  logic [16:0] prb_peak_energy;
  logic [16:0] prb_before [2];
  logic [16:0] prb_after [2];
  logic [3:0]  free_null;
  logic        peak_wraps;

  logic [1:0]  result_valid;
  logic [6:0]  result_slots [2];
  logic [7:0]  result_offset [2];
  logic [38:0] result_sum;
  logic [13:0] result_log;

  // list fetch, from the last subcarrier or else from the first combined tap
  // The list is normally fetched while the partitions still hold the segment. A first tap whose tag
  // is not the fetched one starts the fetch again, so that a dropped or aborted segment cannot leave
  // its list to the next one. Every descriptor field of the segment is taken here, because software
  // may rewrite the descriptors before the first tap.
  assign first_tap = comb_valid && comb_first && !seg_active;
  assign list_match = list_armed && (armed_tag == comb_tag);
  assign fetch_begin = first_tap ? !list_match : (list_start && !seg_active);
  assign fetch_tag = first_tap ? comb_tag : list_tag;
  assign fetch_desc_a = seg_desc_a[fetch_tag];
  assign fetch_desc_b = seg_desc_b[fetch_tag];
  assign fetch_prb_field = (fetch_desc_a[16:12] == 5'd0) ? 5'd1 : ((fetch_desc_a[16:12] > 5'd16) ? 5'd16 : fetch_desc_a[16:12]);

  always_comb begin
    fetch_users = fetch_desc_b[15:8];
    if (fetch_desc_a[0] && (fetch_desc_b[15:8] > 8'd192)) begin
      fetch_users = 8'd192;
    end else if (!fetch_desc_a[0] && (fetch_desc_b[15:8] > 8'd48)) begin
      fetch_users = 8'd48;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort) begin
      list_armed <= 1'b0;
      armed_tag <= '0;
      list_clear <= 1'b0;
      format <= 1'b0;
      period_mask <= '0;
      prb_count <= '0;
      cs_step <= '0;
      list_users <= '0;
      ext_thr <= '0;
      leak_enable <= 1'b0;
    end else begin
      list_clear <= fetch_begin;
      if (first_tap) begin
        list_armed <= 1'b0;
      end else if (fetch_begin) begin
        list_armed <= 1'b1;
        armed_tag <= list_tag;
      end
      if (fetch_begin) begin
        format <= fetch_desc_a[0];
        case (fetch_desc_a[3:2])
          2'd0: period_mask <= 8'd255;
          2'd1: period_mask <= 8'd127;
          default: period_mask <= 8'd63;
        endcase
        prb_count <= fetch_prb_field;
        cs_step <= fetch_desc_b[27:16];
        list_users <= fetch_users;
        ext_thr <= fetch_desc_b[31:28];
        leak_enable <= fetch_desc_a[0] && fetch_desc_a[25];
      end
    end
  end

  // segment
  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort) begin
      seg_active <= 1'b0;
      seg_closed_seen <= 1'b0;
      class_finished <= 1'b0;
      phase <= '0;
      seg_open <= 1'b0;
      seg_open_users <= '0;
      seg_start <= 1'b0;
      seg_tag <= '0;
      seg_format <= 1'b0;
      seg_ext_margin <= '0;
      leak <= 1'b0;
      accept_ready <= 1'b0;
    end else begin
      seg_open <= 1'b0;
      seg_start <= 1'b0;
      accept_ready <= init_done && !seg_active && !(comb_valid && comb_first);
      if (first_tap) begin
        seg_active <= 1'b1;
        seg_closed_seen <= 1'b0;
        class_finished <= 1'b0;
        phase <= 4'd1;
        seg_open <= 1'b1;
        seg_start <= 1'b1;
        seg_tag <= comb_tag;

        // the fallback fetch latches the descriptors in this same cycle
        if (fetch_begin) begin
          seg_open_users <= fetch_users;
          seg_format <= fetch_desc_a[0];
          seg_ext_margin <= {fetch_desc_b[31:28], 6'd0};
          leak <= fetch_desc_a[0] && fetch_desc_a[25];
        end else begin
          seg_open_users <= list_users;
          seg_format <= format;
          seg_ext_margin <= {ext_thr, 6'd0};
          leak <= leak_enable;
        end
      end else begin
        if (seg_closed) begin
          seg_closed_seen <= 1'b1;
        end
        if (seg_done) begin
          class_finished <= 1'b1;
        end

        // A list without users can close its records before the classifier has started. The
        // segment stays open until both are done, so that its histories are still updated.
        if ((seg_closed || seg_closed_seen) && (seg_done || class_finished)) begin
          seg_active <= 1'b0;
        end
        if (seg_active && (phase != 4'd15)) begin
          phase <= phase + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_abort <= 1'b0;
    end else begin
      seg_abort <= comb_abort && seg_active;
    end
  end

  // context reads, one a cycle
  assign upstream = 4'(ctx_rd_en) + 4'(read_valid[0]) + 4'(read_valid[1])
                  + 4'(s1_valid) + 4'(s2_valid) + 4'(s3_valid);
  assign in_flight = upstream + 4'(hold_valid) + 4'(bound_valid);

  // queue places
  assign places_taken = queue_used + 8'(s2_valid) + 8'(s3_valid) + 8'(hold_valid) + 8'(bound_valid);
  assign replay_places = places_taken + 8'(read_replayed[0]) + 8'(read_replayed[1]) + 8'(read_replayed[2])
                       + 8'(s1_replayed);
  assign room = places_taken < 8'(QUEUE_DEPTH);

  // deferred users
  // The first user without a queue place, and every enabled entry read after it, is marked here
  // instead of entering the pipeline, so the read goes on through the disabled entries. Marked
  // entries are read again in list order as places free, eight entries a cycle passed when unmarked.
  assign defer = s1_scanned && (deferring || (s1_valid && !room));
  assign replay_open = deferring && (replay_addr != frontier);
  assign replay_chunk = pending[replay_addr[7:3]] & (8'hff << replay_addr[2:0]);
  assign replay_hit = replay_chunk != 8'd0;

  always_comb begin
    replay_offset = '0;
    for (int i = 7; i >= 0; i--) begin
      if (replay_chunk[i]) begin
        replay_offset = 3'(i);
      end
    end
  end

  assign replay_target = {replay_addr[7:3], replay_offset};
  assign issue_replay = !fetch_begin && replay_open && replay_hit && (replay_places < 8'(QUEUE_DEPTH));
  assign issue = !fetch_begin && !issue_replay && (fetch_left != 8'd0);
  assign list_idle = (fetch_left == 8'd0) && !replay_open && !s1_scanned;

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || fetch_begin) begin
      deferring <= 1'b0;
      pending <= '0;
      frontier <= '0;
      replay_addr <= '0;
    end else begin
      if (s1_scanned) begin
        frontier <= s1_index + 8'd1;
      end
      if (defer) begin
        deferring <= 1'b1;
        pending[s1_index[7:3]][s1_index[2:0]] <= s1_valid || s1_mark;
      end
      if (defer && !deferring) begin
        replay_addr <= s1_index;
      end else if (issue_replay) begin
        replay_addr <= replay_target + 8'd1;
      end else if (replay_open && !replay_hit) begin
        replay_addr <= (frontier[7:3] == replay_addr[7:3]) ? frontier : {replay_addr[7:3] + 5'd1, 3'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort) begin
      fetch_left <= '0;
      fetch_addr <= '0;
      ctx_rd_en <= 1'b0;
      ctx_rd_addr <= '0;
      read_valid <= '0;
      read_replayed <= '0;
    end else if (fetch_begin) begin
      fetch_left <= fetch_users;
      fetch_addr <= fetch_desc_b[7:0];
      ctx_rd_en <= 1'b0;
      read_valid <= '0;
      read_replayed <= '0;
    end else begin
      if (issue) begin
        fetch_left <= fetch_left - 8'd1;
        fetch_addr <= fetch_addr + 8'd1;
      end
      ctx_rd_en <= issue || issue_replay;
      ctx_rd_addr <= issue_replay ? replay_target : fetch_addr;
      read_valid <= {read_valid[0], ctx_rd_en};
      read_replayed <= {read_replayed[1:0], issue_replay};
    end
  end

  always_ff @(posedge clk) begin
    read_index[0] <= ctx_rd_addr;
    read_index[1] <= read_index[0];
  end

  // context decode and cyclic shift offset
  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || fetch_begin) begin
      s1_valid <= 1'b0;
      s1_mark <= 1'b0;
      s1_scanned <= 1'b0;
      s1_replayed <= 1'b0;
    end else begin
      s1_valid <= read_valid[1] && ctx_rd_data[0] && (!format || ({1'b0, ctx_rd_data[8:5]} < prb_count));
      s1_mark <= read_valid[1] && ctx_rd_data[0] && format && ({1'b0, ctx_rd_data[8:5]} >= prb_count);
      s1_scanned <= read_valid[1] && !read_replayed[2];
      s1_replayed <= read_valid[1] && read_replayed[2];
    end
  end

  always_ff @(posedge clk) begin
    s1_index <= read_index[1];
    s1_prb <= ctx_rd_data[8:5];
    s1_pre <= ctx_rd_data[10:9];
    s1_len <= ctx_rd_data[14:11];
    s1_ext <= format ? 4'd0 : ctx_rd_data[18:15];
    s1_product <= ctx_rd_data[4:1] * cs_step;
  end

  // nominal start and region
  assign s1_shift = 8'((17'(s1_product) + 17'd128) >> 8);

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || fetch_begin) begin
      s2_valid <= 1'b0;
      s2_mark <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !defer;
      s2_mark <= s1_mark && !defer;
    end
  end

  always_ff @(posedge clk) begin
    s2_index <= s1_index;
    s2_prb <= s1_prb;
    s2_pre <= s1_pre;
    s2_len <= s1_len;
    s2_ext <= s1_ext;
    if (format) begin
      s2_nominal <= {s1_prb, s1_shift[3:0]};
      s2_offset <= {4'd0, s1_shift[3:0]};
      s2_region_start <= {s1_prb, 4'd0};
      s2_region_end <= {s1_prb, 4'hf};
    end else begin
      s2_nominal <= s1_shift & period_mask;
      s2_offset <= s1_shift & period_mask;
      s2_region_start <= 8'd0;
      s2_region_end <= period_mask;
    end
  end

  // window start
  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || fetch_begin) begin
      s3_valid <= 1'b0;
      s3_mark <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_mark <= s2_mark;
    end
  end

  always_ff @(posedge clk) begin
    s3_index <= s2_index;
    s3_prb <= s2_prb;
    s3_len <= s2_len;
    s3_ext <= s2_ext;
    s3_nominal <= s2_nominal;
    s3_start <= (s2_offset >= {6'd0, s2_pre}) ? (s2_nominal - {6'd0, s2_pre}) : s2_region_start;
    s3_region_end <= s2_region_end;
  end

  // base end
  assign s3_end_raw = {1'b0, s3_start} + {5'd0, s3_len};
  assign s3_end = (s3_end_raw > {1'b0, s3_region_end}) ? s3_region_end : s3_end_raw[7:0];

  // the held user is released by the next user of the list, or when the list is exhausted
  // An enabled entry on a PRB beyond the segment's count also ends the PRB, because PUCCH lists are
  // sorted by PRB. Waiting for the end of the list instead would place the last user of a PRB late.
  assign hold_flush = hold_valid && !s3_valid && (s3_mark || (list_idle && (upstream == 4'd0)));
  assign hold_release = (hold_valid && s3_valid) || hold_flush;
  assign s3_same_region = !format || (s3_prb == hold_prb);
  assign hold_has_next = s3_valid && s3_same_region;
  assign s3_limit = {1'b0, s3_start} - 9'd1;

  always_comb begin
    hold_window_end = hold_end;
    hold_reach = hold_region_end;
    if (hold_has_next && (s3_limit < {1'b0, hold_end})) begin
      hold_window_end = s3_limit[7:0];
    end
    if (hold_has_next && (s3_limit < {1'b0, hold_region_end})) begin
      hold_reach = s3_limit[7:0];
    end
  end

  assign hold_room = hold_reach - hold_window_end;

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || fetch_begin) begin
      hold_valid <= 1'b0;
      bound_valid <= 1'b0;
    end else begin
      if (s3_valid) begin
        hold_valid <= 1'b1;
      end else if (hold_flush) begin
        hold_valid <= 1'b0;
      end
      bound_valid <= hold_release;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      hold_index <= s3_index;
      hold_prb <= s3_prb;
      hold_ext <= s3_ext;
      hold_nominal <= s3_nominal;
      hold_start <= s3_start;
      hold_end <= s3_end;
      hold_region_end <= s3_region_end;
    end
    if (hold_release) begin
      bound_index <= hold_index;
      bound_prb <= hold_prb;
      bound_nominal <= hold_nominal;
      bound_start <= hold_start;
      bound_window_end <= hold_window_end;
      bound_ext_count <= (hold_room < {4'd0, hold_ext}) ? hold_room[3:0] : hold_ext;
      bound_reach <= {1'b0, hold_window_end} + 9'd1 + ((hold_room < {4'd0, hold_ext}) ? {5'd0, hold_room[3:0]} : {5'd0, hold_ext});
      bound_collides <= hold_has_next && (s3_start <= hold_start);
    end
  end

  // cursor check
  // The cursor is kept as a range because an extension ends only in the tap loop. A user at or
  // above the high bound is certain to get its window, one below the low bound certain not to, and
  // one in between is decided by the classifier.
  // A queued user in between still raises the low bound past its start, since the cursor passes
  // that start whether or not it gets its window. Queued starts then rise, so that every user
  // reaches the head by its start tap however many users before it leave without a window.
  assign new_region = !cursor_valid || (format && (bound_prb != cursor_prb));
  assign region_low = new_region ? (format ? {1'b0, bound_prb, 4'd0} : 9'd0) : cursor_low;
  assign region_high = new_region ? (format ? {1'b0, bound_prb, 4'd0} : 9'd0) : cursor_high;
  assign bound_empty = bound_collides || ({1'b0, bound_start} < region_low);
  assign bound_settled = ({1'b0, bound_start} >= region_high);

  assign queue_push = bound_valid && !bound_empty;
  assign queue_in = '{start: bound_start, length: 4'(bound_window_end - bound_start),
                      lag: 2'(bound_nominal - bound_start), ext_count: bound_ext_count};

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || fetch_begin) begin
      cursor_valid <= 1'b0;
      cursor_prb <= '0;
      cursor_low <= '0;
      cursor_high <= '0;
      fetch_running <= fetch_begin;
      fetch_marker_done <= 1'b0;
      list_push <= 1'b0;
    end else begin
      list_push <= 1'b0;
      if (bound_valid) begin
        list_push <= 1'b1;
        cursor_valid <= 1'b1;
        cursor_prb <= bound_prb;
        cursor_low <= region_low;
        cursor_high <= region_high;
        if (!bound_empty) begin
          cursor_low <= bound_settled ? {1'b0, bound_window_end} + 9'd1 : {1'b0, bound_start} + 9'd1;
          if (bound_reach > region_high) begin
            cursor_high <= bound_reach;
          end
        end
      end else if (fetch_running && !fetch_marker_done && list_idle
                   && (in_flight == 4'd0) && !list_push) begin
        list_push <= 1'b1;
        fetch_marker_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    list_entry <= {!bound_valid, bound_index, bound_empty, format ? bound_prb : 4'd0};
  end

  // user queue
  // Only users that can still get a window take a place, so a crowded region costs no room. The
  // depth of 144 places every user that the deferral map holds back before its start tap, in any
  // PUCCH list of up to 192 entries. Extension counts are kept in the first 48 places only, because
  // PUCCH users never extend and an SRS list has at most 48 users.
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_window[write_place] <= {queue_in.start, queue_in.length, queue_in.lag};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push && (write_place < 8'(SRS_USERS))) begin
      queue_extension[write_place[5:0]] <= queue_in.ext_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || fetch_begin) begin
      queue_count <= '0;
      write_place <= '0;
      next_place <= 8'd1;
      place_after <= 8'd2;
      after_select <= QUEUE_DEPTH'(4);
    end else begin
      queue_count <= queue_count + 8'(queue_push) - 8'(queue_pop);
      if (queue_push) begin
        write_place <= (write_place == 8'(QUEUE_DEPTH - 1)) ? 8'd0 : write_place + 8'd1;
      end
      if (queue_pop) begin
        next_place <= place_after;
        place_after <= (place_after == 8'(QUEUE_DEPTH - 1)) ? 8'd0 : place_after + 8'd1;
        after_select <= {after_select[QUEUE_DEPTH-2:0], after_select[QUEUE_DEPTH-1]};
      end
    end
  end

  // head of the queue
  // The head is loaded from the place after it on a pop, or from the pushed user when that user
  // is the next one, so that the classifier compares taps against a register.
  assign head_from_push = (queue_count == 8'd0) || (queue_count == 8'd1);
  assign head_load = queue_pop || (queue_push && (queue_count == 8'd0));

  // user after the head
  // The user at the place after the head is held in registers, and the one at the place after
  // that is selected a cycle ahead by a one-hot register, so that loading the head reads no
  // 144-way select. While the queue holds one or two users, the place that a push writes is the
  // one loaded, so queue_in is taken whether or not a push comes; the registers are not read until
  // a push has filled them.
  always_comb begin
    after_window = '0;
    after_extension = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      after_window = after_window | ({14{after_select[i]}} & queue_window[i]);
    end
    for (int i = 0; i < SRS_USERS; i++) begin
      after_extension = after_extension | ({4{after_select[i]}} & queue_extension[i]);
    end
  end

  assign queue_one = (queue_count == 8'd1);
  assign queue_two = (queue_count == 8'd2);

  assign after_window_taken = queue_two ? {queue_in.start, queue_in.length, queue_in.lag} : after_window;
  assign next_window_kept = queue_one ? {queue_in.start, queue_in.length, queue_in.lag} : next_window;

  always_comb begin
    if (place_after >= 8'(SRS_USERS)) begin
      after_extension_taken = '0;
    end else if (queue_two) begin
      after_extension_taken = queue_in.ext_count;
    end else begin
      after_extension_taken = after_extension;
    end
  end

  always_comb begin
    if (!queue_one) begin
      next_extension_kept = next_extension;
    end else if (next_place >= 8'(SRS_USERS)) begin
      next_extension_kept = '0;
    end else begin
      next_extension_kept = queue_in.ext_count;
    end
  end

  always_ff @(posedge clk) begin
    next_window <= queue_pop ? after_window_taken : next_window_kept;
    next_extension <= queue_pop ? after_extension_taken : next_extension_kept;
  end

  assign next_head = head_from_push ? queue_in : '{start: next_window[13:6], length: next_window[5:2],
                                                   lag: next_window[1:0], ext_count: next_extension};

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= next_head;
    end
  end

  assign queue_used = queue_count;
  assign head_valid = queue_count != 8'd0;

  assign head_end = head.start + {4'd0, head.length};
  assign head_nominal = head.start + {6'd0, head.lag};

  // result slots, taken in queue order as users leave the queue
  // The index wraps at 128 with the formatter's read slot, which is more than a segment can hold.
  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || fetch_begin) begin
      pop_slot <= '0;
    end else if (queue_pop) begin
      pop_slot <= pop_slot + 7'd1;
    end
  end

  // tap delay while the first users are fetched
  always_ff @(posedge clk) begin
    delay_line[0] <= comb_data;
    for (int i = 1; i < LEAD; i++) begin
      delay_line[i] <= delay_line[i-1];
    end
  end

  // history look-ahead, three taps before the classifier
  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort) begin
      lead_run <= 1'b0;
      lead_count <= '0;
    end else begin
      if (seg_active && (phase == 4'(LEAD - 4))) begin
        lead_run <= 1'b1;
        lead_count <= '0;
      end else if (lead_run) begin
        lead_count <= lead_count + 9'd1;
        if (lead_count == 9'd255) begin
          lead_run <= 1'b0;
        end
      end
    end
  end

  assign lead_valid = lead_run;
  assign lead_tap = lead_count[7:0];

  // tap classifier
  assign in_taps = class_run && !tap[8];
  assign extend_ok = in_taps && ($signed(tap_threshold) >= $signed({{2{peak_history[15]}}, peak_history}));

  always_comb begin
    current_owns = 1'b0;
    close_window = 1'b0;
    case (mode)
      BASE: current_owns = 1'b1;
      EXTEND: begin
        current_owns = extend_ok;
        close_window = !extend_ok;
      end
      ENDING: close_window = 1'b1;
      default: current_owns = 1'b0;
    endcase
  end

  // a user whose start is still held by the open window loses its own window
  assign head_due = tap[8] || (head.start <= tap[7:0]);
  assign start_next = in_taps && head_valid && (head.start == tap[7:0]) && !current_owns;
  assign missed = class_run && head_valid && head_due && !start_next;
  assign own = current_owns || start_next;
  assign queue_pop = start_next || missed;
  assign noise_tap = in_taps && !own && (format ? (tap[1:0] == 2'd0) : ((tap[7:0] & ~period_mask) == 8'd0));

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort) begin
      class_run <= 1'b0;
      tap <= '0;
      mode <= IDLE;
      cur_end <= '0;
      ext_left <= '0;
      seg_done <= 1'b0;
    end else begin
      seg_done <= 1'b0;
      if (seg_active && (phase == 4'(LEAD - 1))) begin
        class_run <= 1'b1;
        tap <= '0;
        mode <= IDLE;
      end else if (class_run) begin
        if (!tap[8]) begin
          tap <= tap + 9'd1;
        end
        if (start_next) begin
          cur_end <= head_end;
          ext_left <= head.ext_count;
          if (head.length != 4'd0) begin
            mode <= BASE;
          end else if (head.ext_count != 4'd0) begin
            mode <= EXTEND;
          end else begin
            mode <= ENDING;
          end
        end else begin
          case (mode)
            BASE: begin
              if (tap[7:0] == cur_end) begin
                mode <= (ext_left != 4'd0) ? EXTEND : ENDING;
              end
            end
            EXTEND: begin
              if (extend_ok) begin
                ext_left <= ext_left - 4'd1;
                if (ext_left == 4'd1) begin
                  mode <= ENDING;
                end
              end else begin
                mode <= IDLE;
              end
            end
            ENDING: mode <= IDLE;
            default: mode <= IDLE;
          endcase
        end
        if (tap[8] && (mode == IDLE) && !head_valid && fetch_marker_done && (in_flight == 4'd0)) begin
          class_run <= 1'b0;
          seg_done <= 1'b1;
        end
      end
    end
  end

  // window slot and peak history
  always_ff @(posedge clk) begin
    if (start_next) begin
      cur_slot <= pop_slot;
      peak_history <= $signed(tap_history);
    end else if ((mode == BASE) && ($signed(tap_history) > peak_history)) begin
      peak_history <= $signed(tap_history);
    end
  end

  // free-region history read
  // The word is read at the region's fifteenth tap, so that the next region's word returns only
  // after this region's estimate and floor update have used the previous one.
  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort) begin
      floor_read <= 1'b0;
      floor_addr <= '0;
    end else begin
      floor_read <= in_taps && (tap[3:0] == 4'd14) && (format ? ({1'b0, tap[7:4]} < prb_count) : (tap[7:4] == 4'd0));
      floor_addr <= {seg_tag, tap[7:4]};
    end
  end

  // accumulator stage
  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort) begin
      acc_valid <= 1'b0;
      acc_own <= 1'b0;
      acc_first <= 1'b0;
      acc_close <= 1'b0;
      acc_noise <= 1'b0;
      acc_region_first <= 1'b0;
      acc_region_last <= 1'b0;
    end else begin
      acc_valid <= in_taps;
      acc_own <= own;
      acc_first <= start_next;
      acc_close <= class_run && close_window;
      acc_noise <= noise_tap;
      acc_region_first <= in_taps && (format ? (tap[3:0] == 4'd0) : (tap[7:0] == 8'd0));
      acc_region_last <= in_taps && (format ? (tap[3:0] == 4'd15) : (tap[7:0] == 8'd255));
    end
  end

  always_ff @(posedge clk) begin
    acc_tap <= tap[7:0];
    acc_nominal <= head_nominal;
    acc_slot <= cur_slot;
    acc_energy <= delay_line[LEAD-1];
  end

  // running sums: one add and one compare a tap
  always_ff @(posedge clk) begin
    if (acc_own) begin
      if (acc_first) begin
        signal_sum <= {5'd0, acc_energy};
        peak_energy <= acc_energy;
        peak_tap <= acc_tap;
        user_nominal <= acc_nominal;
      end else begin
        signal_sum <= signal_sum + {5'd0, acc_energy};
        if (acc_energy > peak_energy) begin
          peak_energy <= acc_energy;
          peak_tap <= acc_tap;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      if (acc_region_first) begin
        free_sum <= acc_noise ? {8'd0, acc_energy} : 42'd0;
        free_count <= acc_noise ? 9'd1 : 9'd0;
      end else if (acc_noise) begin
        free_sum <= free_sum + {8'd0, acc_energy};
        free_count <= free_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort) begin
      close_pending <= 1'b0;
      close_region <= '0;
      noise_update <= 1'b0;
    end else begin
      close_pending <= acc_region_last;
      close_region <= format ? acc_tap[7:4] : 4'd0;
      noise_update <= !format || ({1'b0, acc_tap[7:4]} < prb_count);
    end
  end

  assign noise_close = close_pending;
  assign noise_sum = free_sum;
  assign noise_count = free_count;
  assign noise_addr = {seg_tag, close_region};

  // prb peak and the energies around it
  // A PUCCH tap sums 12 correlator products of magnitude at most 362.5 on each of 64 antennas, so its
  // energy stays below 74,048 and 17 bits of it serve the correction.
  assign prb_better = acc_own && (acc_region_first || !prb_found || (acc_energy[16:0] > prb_peak_energy));

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      prb_found <= acc_own || (prb_found && !acc_region_first);
      recent[0] <= acc_energy[16:0];
      recent[1] <= recent[0];
      if (acc_tap[1:0] == 2'd0) begin
        free_null[acc_tap[3:2]] <= acc_noise;
      end
      if (prb_better) begin
        prb_peak_tap <= acc_tap[3:0];
        prb_peak_energy <= acc_energy[16:0];
        prb_before <= recent;
        prb_after[0] <= delay_line[LEAD-1][16:0];
        prb_after[1] <= delay_line[LEAD-2][16:0];
      end
    end
  end

  // A peak on the prb's first tap takes its two earlier energies from the prb's last two taps,
  // which are the recent ones when the region closes.
  assign peak_wraps = (prb_peak_tap[3:2] == 2'd0);

  assign noise_leak = leak && prb_found && (prb_peak_tap[1:0] == 2'd0);
  assign noise_free = free_null;
  assign noise_peak = prb_peak_tap[3:2];
  assign noise_energy[0] = peak_wraps ? recent[1] : prb_before[1];
  assign noise_energy[1] = peak_wraps ? recent[0] : prb_before[0];
  assign noise_energy[2] = prb_peak_energy;
  assign noise_energy[3] = prb_after[0];
  assign noise_energy[4] = prb_after[1];

  // user result: signal log and timing offset
  assign result_sum = signal_sum;

  sme_log2 #(.WIDTH(39)) u_signal_log (
    .clk     (clk),
    .rst_n   (rst_n),
    .x       (result_sum),
    .log_out (result_log)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort) begin
      result_valid <= '0;
      miss_push <= 1'b0;
    end else begin
      result_valid <= {result_valid[0], acc_close};
      miss_push <= missed;
    end
  end

  always_ff @(posedge clk) begin
    result_slots[0] <= acc_slot;
    result_slots[1] <= result_slots[0];
    result_offset[0] <= peak_tap - user_nominal;
    result_offset[1] <= result_offset[0];
    miss_slot <= pop_slot;
  end

  assign result_push = result_valid[1];
  assign result_slot = result_slots[1];
  assign result_entry = {result_log, result_offset[1]};

  // tap energy log for the history update
  sme_log2 #(.WIDTH(34)) u_energy_log (
    .clk     (clk),
    .rst_n   (rst_n),
    .x       (delay_line[LEAD-2]),
    .log_out (update_log)
  );

  assign update_valid = acc_valid;
  assign update_tap = acc_tap;

endmodule
