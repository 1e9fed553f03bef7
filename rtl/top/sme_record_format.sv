module sme_record_format (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seg_start,
  input  logic [3:0]  seg_tag,
  input  logic        seg_format,
  input  logic        seg_abort,
  input  logic        list_clear,
  input  logic        list_push,
  input  logic [13:0] list_entry,
  input  logic        result_push,
  input  logic [6:0]  result_slot,
  input  logic [21:0] result_entry,
  input  logic        miss_push,
  input  logic [6:0]  miss_slot,
  input  logic        noise_valid,
  input  logic [3:0]  noise_region,
  input  logic [13:0] noise_log,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        seg_close
);

  logic [3:0]  tag;
  logic        format;
  logic [15:0] noise_ready;
  logic [13:0] noise_table [16];

  // A PUCCH segment has at most 120 results waiting: at most one window starts a tap, and a PRB's
  // records leave one a cycle from 18 cycles after its last tap. The slot index wraps unchecked.
  localparam int SLOTS = 128;

  logic [21:0] result_table [SLOTS];
  logic [SLOTS-1:0] result_ready;
  logic [SLOTS-1:0] result_missed;
  logic [6:0]  read_slot;
  logic [6:0]  following_slot;
  logic [SLOTS-1:0] read_select;
  logic [SLOTS-1:0] following_select;
  logic [21:0] following_entry;
  logic        following_ready;
  logic        following_missed;
  logic        head_ready;
  logic        head_missed;
  logic [21:0] head_entry;

  logic        push_user;
  logic [7:0]  push_index;
  logic [255:0] listed;
  logic [255:0] windowed;
  logic [15:0][7:0] region_users;
  logic [7:0]  frontier;
  logic        list_started;
  logic        list_ended;

  logic [7:0]  scan_index;
  logic [7:0]  scan_following;
  logic [7:0]  scan_first;
  logic [15:0] scan_following_low;
  logic [15:0] scan_following_high;
  logic        scan_following_listed;
  logic        scan_following_windowed;
  logic        scan_following_pushed;
  logic        scan_index_pushed;
  logic        scan_next_listed;
  logic        scan_next_windowed;
  logic        scan_kept_listed;
  logic        scan_kept_windowed;
  logic        scan_look;
  logic        scan_listed;
  logic        scan_windowed;
  logic        scan_step;
  logic        user_valid;
  logic [7:0]  user_index;
  logic        user_windowed;
  logic [3:0]  region;
  logic [7:0]  region_taken;
  logic [3:0]  region_following;
  logic [15:0][7:0] region_users_next;
  logic [7:0]  region_total;
  logic        region_heard;
  logic        region_done;
  logic        marker_due;
  logic        pop;
  logic        pop_result;
  logic        finished;
  logic        armed;

  logic        pop_valid;
  logic        pop_marker;
  logic [7:0]  pop_user;
  logic [13:0] pop_signal;
  logic [7:0]  pop_offset;
  logic [13:0] pop_noise;

  logic signed [14:0] difference;
  logic [13:0] sinr;
  logic [63:0] formed;
  logic        held_valid;
  logic [63:0] held;
  logic        close_stage;

  // users of the list by context index
  // Only windowed users take a result slot. Every user of the list keeps one bit here instead of a
  // queue entry, so that a crowded region cannot stop the fetch while its records wait for the noise.
  assign push_user = list_push && !list_entry[13];
  assign push_index = list_entry[12:5];

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || list_clear) begin
      listed <= '0;
      windowed <= '0;
      region_users <= '0;
      frontier <= '0;
      list_started <= 1'b0;
      list_ended <= 1'b0;
    end else begin
      if (push_user) begin
        listed[push_index] <= 1'b1;
        windowed[push_index] <= !list_entry[4];
        frontier <= push_index + 8'd1;
        list_started <= 1'b1;
      end
      if (list_push && list_entry[13]) begin
        list_ended <= 1'b1;
      end
      region_users <= region_users_next;
    end
  end

  // list scan, one entry a cycle behind the fetch
  // The listed and windowed bits of the scanned entry are held in registers, and those of the entry
  // after it are selected a cycle ahead by one-hot row and column registers, so that a step reads
  // no 256-way select.
  assign scan_look = list_started && (scan_index != frontier);

  always_comb begin
    scan_following_listed = 1'b0;
    scan_following_windowed = 1'b0;
    for (int i = 0; i < 256; i++) begin
      scan_following_listed = scan_following_listed
                            | (scan_following_high[i / 16] & scan_following_low[i % 16] & listed[i]);
      scan_following_windowed = scan_following_windowed
                              | (scan_following_high[i / 16] & scan_following_low[i % 16] & windowed[i]);
    end
  end

  assign scan_following_pushed = push_user && (push_index == scan_following);
  assign scan_next_listed = scan_following_pushed || scan_following_listed;
  assign scan_next_windowed = scan_following_pushed ? !list_entry[4] : scan_following_windowed;

  assign scan_index_pushed = push_user && (!list_started || (push_index == scan_index));
  assign scan_kept_listed = scan_index_pushed || scan_listed;
  assign scan_kept_windowed = scan_index_pushed ? !list_entry[4] : scan_windowed;

  assign scan_step = scan_look && (!scan_listed || !user_valid || pop);
  assign scan_first = push_index + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || list_clear) begin
      scan_index <= '0;
      scan_following <= 8'd1;
      scan_following_low <= 16'd2;
      scan_following_high <= 16'd1;
      scan_listed <= 1'b0;
      scan_windowed <= 1'b0;
      user_valid <= 1'b0;
    end else begin
      if (scan_step) begin
        scan_index <= scan_following;
        scan_following <= scan_following + 8'd1;
        scan_following_low <= {scan_following_low[14:0], scan_following_low[15]};
        if (scan_following_low[15]) begin
          scan_following_high <= {scan_following_high[14:0], scan_following_high[15]};
        end
      end else if (push_user && !list_started) begin
        scan_index <= push_index;
        scan_following <= scan_first;
        scan_following_low <= 16'd1 << scan_first[3:0];
        scan_following_high <= 16'd1 << scan_first[7:4];
      end
      scan_listed <= scan_step ? scan_next_listed : scan_kept_listed;
      scan_windowed <= scan_step ? scan_next_windowed : scan_kept_windowed;
      if (scan_step && scan_listed) begin
        user_valid <= 1'b1;
      end else if (pop) begin
        user_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_step && scan_listed) begin
      user_index <= scan_index;
      user_windowed <= scan_windowed;
    end
  end

  // region of the next user
  // A region's count is final once a later user has been listed, and the regions with no users are
  // passed one a cycle. The count of the current region is also held in region_total, so that the
  // comparison reads no table select.
  assign region_done = (region_taken == region_total);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      region_users_next[i] = region_users[i] + 8'((push_user && (list_entry[3:0] == 4'(i))));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || list_clear) begin
      region <= '0;
      region_following <= 4'd1;
      region_taken <= '0;
      region_total <= '0;
    end else begin
      if (user_valid && region_done) begin
        region <= region_following;
        region_following <= region_following + 4'd1;
        region_taken <= '0;
        region_total <= region_users_next[region_following];
      end else begin
        if (pop) begin
          region_taken <= region_taken + 8'd1;
        end
        region_total <= region_users_next[region];
      end
    end
  end

  // results of the windowed users by slot
  // A user can lose its window while an earlier user's window is still open, so results arrive out
  // of list order and are placed by the slot each user took when it left the queue.
  always_ff @(posedge clk) begin
    if (result_push) begin
      result_table[result_slot] <= result_entry;
    end
  end

  // slot decode
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      read_select[i] = (read_slot == 7'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || list_clear) begin
      result_ready <= '0;
      result_missed <= '0;
      read_slot <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (pop_result && read_select[i]) begin
          result_ready[i] <= 1'b0;
        end else if ((result_push && (result_slot == 7'(i))) || (miss_push && (miss_slot == 7'(i)))) begin
          result_ready[i] <= 1'b1;
        end
        if (miss_push && (miss_slot == 7'(i))) begin
          result_missed[i] <= 1'b1;
        end else if (result_push && (result_slot == 7'(i))) begin
          result_missed[i] <= 1'b0;
        end
      end
      if (pop_result) begin
        read_slot <= read_slot + 7'd1;
      end
    end
  end

  // head of the slots
  // The read slot's entry and flags are held in registers, and those of the slot after it are
  // selected a cycle ahead, so that a pop reads no 128-way select. A result or miss written to
  // either slot in the same cycle is taken directly.
  always_comb begin
    following_entry = '0;
    following_ready = 1'b0;
    following_missed = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      following_entry = following_entry | ({22{following_select[i]}} & result_table[i]);
      following_ready = following_ready | (following_select[i] & result_ready[i]);
      following_missed = following_missed | (following_select[i] & result_missed[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || list_clear) begin
      following_slot <= 7'd1;
      following_select <= SLOTS'(2);
      head_ready <= 1'b0;
      head_missed <= 1'b0;
    end else if (pop_result) begin
      following_slot <= following_slot + 7'd1;
      following_select <= {following_select[SLOTS-2:0], following_select[SLOTS-1]};
      head_ready <= following_ready || (result_push && (result_slot == following_slot))
                 || (miss_push && (miss_slot == following_slot));
      if (miss_push && (miss_slot == following_slot)) begin
        head_missed <= 1'b1;
      end else if (result_push && (result_slot == following_slot)) begin
        head_missed <= 1'b0;
      end else begin
        head_missed <= following_missed;
      end
    end else begin
      if ((result_push && (result_slot == read_slot)) || (miss_push && (miss_slot == read_slot))) begin
        head_ready <= 1'b1;
      end
      if (miss_push && (miss_slot == read_slot)) begin
        head_missed <= 1'b1;
      end else if (result_push && (result_slot == read_slot)) begin
        head_missed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_result) begin
      head_entry <= (result_push && (result_slot == following_slot)) ? result_entry : following_entry;
    end else if (result_push && (result_slot == read_slot)) begin
      head_entry <= result_entry;
    end
  end

  // region noise of the segment
  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort) begin
      noise_ready <= '0;
    end else begin
      if (seg_start || list_clear) begin
        noise_ready <= '0;
      end else if (noise_valid) begin
        noise_ready[noise_region] <= 1'b1;
      end
    end
  end

  // noise flag of the current region
  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort || seg_start || list_clear) begin
      region_heard <= 1'b0;
    end else if (user_valid && region_done) begin
      region_heard <= noise_ready[region_following] || (noise_valid && (noise_region == region_following));
    end else begin
      region_heard <= region_heard || (noise_valid && (noise_region == region));
    end
  end

  always_ff @(posedge clk) begin
    if (seg_start) begin
      tag <= seg_tag;
      format <= seg_format;
    end else if (noise_valid) begin
      noise_table[noise_region] <= noise_log;
    end
  end

  // release in user order once the region noise is known
  assign marker_due = armed && list_ended && !user_valid && !scan_look;

  assign pop = armed && !finished && user_valid && !region_done && region_heard
            && (!user_windowed || head_ready);
  assign pop_result = pop && user_windowed;

  // the list can be complete before its segment opens
  always_ff @(posedge clk) begin
    if (!rst_n || seg_abort) begin
      armed <= 1'b0;
      finished <= 1'b0;
      pop_valid <= 1'b0;
      pop_marker <= 1'b0;
    end else begin
      if (seg_start) begin
        armed <= 1'b1;
      end else if (list_clear) begin
        armed <= 1'b0;
      end
      if (list_clear) begin
        finished <= 1'b0;
      end else if (marker_due && !finished) begin
        finished <= 1'b1;
      end
      pop_valid <= pop || (marker_due && !finished);
      pop_marker <= !pop;
    end
  end

  always_ff @(posedge clk) begin
    pop_user <= user_index;
    pop_signal <= (pop_result && !head_missed) ? head_entry[21:8] : 14'd0;
    pop_offset <= (pop_result && !head_missed) ? head_entry[7:0] : 8'd0;
    if (!seg_start && noise_valid && (noise_region == region)) begin
      // a noise written in the pop cycle is the one the record uses
      pop_noise <= noise_log;
    end else begin
      pop_noise <= noise_table[region];
    end
  end

  // record fields
  assign difference = $signed({1'b0, pop_signal}) - $signed({1'b0, pop_noise});

  always_comb begin
    if (difference > 15'sd8191) begin
      sinr = 14'h1fff;
    end else if (difference < -15'sd8192) begin
      sinr = 14'h2000;
    end else begin
      sinr = difference[13:0];
    end
  end

  assign formed = {pop_user, tag, pop_offset, sinr, pop_signal, pop_noise, format, 1'b0};

  // one record held back until the next user or the end marker shows it is not the last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      rec_valid <= 1'b0;
      close_stage <= 1'b0;
    end else if (seg_abort) begin
      held_valid <= 1'b0;
      rec_valid <= 1'b0;
      close_stage <= 1'b1;
    end else begin
      rec_valid <= 1'b0;
      close_stage <= 1'b0;
      if (pop_valid) begin
        rec_valid <= held_valid;
        if (pop_marker) begin
          held_valid <= 1'b0;
          close_stage <= 1'b1;
        end else begin
          held_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      rec_data <= {held[63:1], pop_marker};
      if (!pop_marker) begin
        held <= formed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_close <= 1'b0;
    end else begin
      seg_close <= close_stage;
    end
  end

endmodule
