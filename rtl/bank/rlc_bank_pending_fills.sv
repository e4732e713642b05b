// Pending-fill tracker

module rlc_bank_pending_fills #(
  parameter int PENDING_FILLS = 32
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             flush,

  // Fill notice, two cycles ahead of the line
  input  logic                             notice_valid,
  input  logic [$clog2(PENDING_FILLS)-1:0] notice_entry,
  input  logic                             fill_valid,

  // Install at T
  output logic [38:0]                      install_line,
  output logic [1:0]                       install_way,
  output logic [31:0]                      install_partner,
  output logic                             install_marked,
  input  logic                             issue_install,
  input  logic                             install_write,
  input  logic [1:0]                       install_fill_index,

  // Answer at T
  output logic                             answer_ready,
  output logic [1:0]                       answer_fill_index,
  input  logic                             issue_answer,

  // Line of the operation at T
  input  logic [38:0]                      t_line,

  // Lookup or invalidation in C
  input  logic                             c_lookup,
  input  logic                             c_invalidation,
  input  logic                             c_client,
  input  logic [15:0]                      c_tag,
  input  logic                             hit,
  input  logic [1:0]                       victim_way,
  input  logic [31:0]                      victim_partner,
  output logic [3:0]                       reserved_ways,
  output logic                             allocate,
  output logic                             merge,

  // Merged target lists
  input  logic [6:0]                       offered_row,
  input  logic                             offered_row_valid,
  output logic [6:0]                       merge_next_row,
  output logic                             merge_has_next,
  output logic                             merge_next_has_next,

  // Answer in C and D
  input  logic                             c_answer,
  output logic                             target_read,
  output logic [6:0]                       target_read_row,
  output logic                             answer_client,
  output logic [15:0]                      answer_tag,
  input  logic [6:0]                       target_next_row,
  input  logic                             target_has_next,
  input  logic                             target_next_has_next,
  output logic                             entry_freed,

  // Miss sender
  output logic [PENDING_FILLS-1:0]         miss_unsent,
  output logic [38:0]                      entry_line [PENDING_FILLS],
  input  logic                             miss_sent,
  input  logic [$clog2(PENDING_FILLS)-1:0] miss_sent_entry
);

  localparam int ENTRY_BITS = $clog2(PENDING_FILLS);
  localparam int COPIES = 4;
  localparam int COPY_SIZE = (PENDING_FILLS + COPIES - 1) / COPIES;
  localparam int ENTRY_SLOTS = 1 << ENTRY_BITS;

  // Entry state. The merged list's length is kept as "at least one row" and "at least two rows",
  // so that an answer at T knows whether targets remain before the row it pops leaves the SRAM.
  logic [PENDING_FILLS-1:0] live;
  logic [PENDING_FILLS-1:0] marked;
  logic [PENDING_FILLS-1:0] installed;
  logic [PENDING_FILLS-1:0] unsent;
  logic [PENDING_FILLS-1:0] first_pending;
  logic [PENDING_FILLS-1:0] more_one;
  logic [PENDING_FILLS-1:0] more_two;
  logic [1:0]               fill_index [PENDING_FILLS];

  // Entry fields, read as zero past the last entry so that every index is in range
  logic [6:0]               head [ENTRY_SLOTS];
  logic [38:0]              line [ENTRY_SLOTS];
  logic [1:0]               victim [ENTRY_SLOTS];
  logic [16:0]              first_target [ENTRY_SLOTS];
  logic [31:0]              partner [ENTRY_SLOTS];
  logic [ENTRY_SLOTS-1:0]   marked_slots;

  // Match in C
  logic [38:0]              match_line [COPIES];
  logic [PENDING_FILLS-1:0] match;
  logic [PENDING_FILLS-1:0] mergeable;
  logic                     merge_found;
  logic [PENDING_FILLS-1:0] same_set;
  logic [PENDING_FILLS-1:0] holds_way;

  // Free entry offered to the next allocation
  logic [ENTRY_BITS-1:0]    offered_entry;
  logic                     offered_valid;
  logic [PENDING_FILLS-1:0] freed_vector;
  logic [PENDING_FILLS-1:0] available;
  logic [PENDING_FILLS-1:0] available_other;
  logic [ENTRY_BITS-1:0]    first_available;
  logic                     any_available;
  logic [ENTRY_BITS-1:0]    first_available_other;
  logic                     any_available_other;

  // Install preparation
  logic                     notice_stage_valid;
  logic [ENTRY_BITS-1:0]    notice_stage_entry;
  logic                     install_valid;
  logic [ENTRY_BITS-1:0]    install_entry;
  logic [PENDING_FILLS-1:0] refresh;
  logic [38:0]              notice_line;
  logic [1:0]               notice_way;
  logic                     notice_refresh;

  // Answer selection and its pipeline
  logic [PENDING_FILLS-1:0] ready;
  logic [ENTRY_BITS-1:0]    answer_entry;
  logic                     c_answer_first;
  logic                     c_answer_first_last;
  logic [ENTRY_BITS-1:0]    c_answer_entry;
  logic                     d_answer;
  logic                     d_answer_first;
  logic                     d_answer_first_last;
  logic [ENTRY_BITS-1:0]    d_answer_entry;
  logic                     d_pop;

  // Copy the compared line so that each copy drives a quarter of the entries
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      match_line[copy] <= t_line;
    end
  end

  // Match the line in C against every live entry
  for (genvar entry = 0; entry < PENDING_FILLS; entry++) begin : g_match
    assign match[entry] = live[entry] && (line[entry] == match_line[entry / COPY_SIZE]);
  end

  assign mergeable = match & ~marked & ~installed;
  assign merge_found = |mergeable;

  // Reserve the victim ways of the set's entries still waiting for their install
  // A marked entry's install writes no tag, so its way stays free to take.
  for (genvar entry = 0; entry < PENDING_FILLS; entry++) begin : g_same_set
    assign same_set[entry] = line[entry][6:0] == match_line[entry / COPY_SIZE][6:0];
  end

  assign holds_way = live & ~marked & ~installed & same_set;

  always_comb begin
    reserved_ways = '0;
    for (int entry = 0; entry < PENDING_FILLS; entry++) begin
      if (holds_way[entry]) begin
        reserved_ways[victim[entry]] = 1'b1;
      end
    end
  end

  // Decide the lookup: hit, merge or allocate
  assign merge = c_lookup && !hit && merge_found;
  assign allocate = c_lookup && !hit && !merge_found;

  // Link the new target in front of the list
  always_comb begin
    merge_next_row = '0;
    for (int entry = 0; entry < PENDING_FILLS; entry++) begin
      merge_next_row = merge_next_row | (head[entry] & {7{mergeable[entry]}});
    end
  end

  assign merge_has_next = |(mergeable & more_one);
  assign merge_next_has_next = |(mergeable & more_two);

  // Pick the lowest free entry, with the entry freed at D counted free
  assign freed_vector = entry_freed ? (PENDING_FILLS'(1) << d_answer_entry) : '0;
  assign available = ~live | freed_vector;
  assign available_other = available & ~(PENDING_FILLS'(1) << offered_entry);

  always_comb begin
    first_available = '0;
    first_available_other = '0;
    for (int entry = PENDING_FILLS - 1; entry >= 0; entry--) begin
      if (available[entry]) begin
        first_available = ENTRY_BITS'(entry);
      end
      if (available_other[entry]) begin
        first_available_other = ENTRY_BITS'(entry);
      end
    end
  end

  assign any_available = |available;
  assign any_available_other = |available_other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_entry <= '0;
      offered_valid <= 1'b1;
    end else if (allocate) begin
      offered_entry <= first_available_other;
      offered_valid <= any_available_other;
    end else begin
      offered_entry <= first_available;
      offered_valid <= any_available;
    end
  end

  // Read the entry two cycles ahead of its install
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_stage_valid <= 1'b0;
      install_valid <= 1'b0;
    end else begin
      notice_stage_valid <= notice_valid;
      install_valid <= notice_stage_valid;
    end
  end

  // Read the install fields, with the partner tag that the install now in T may refresh
  assign notice_line = line[notice_stage_entry];
  assign notice_way = victim[notice_stage_entry];
  assign notice_refresh = install_write
                       && (notice_line[6:0] == install_line[6:0])
                       && (notice_way == {install_way[1], !install_way[0]});

  always_ff @(posedge clk) begin
    notice_stage_entry <= notice_entry;
    install_entry <= notice_stage_entry;
    install_line <= notice_line;
    install_way <= notice_way;
    if (notice_refresh) begin
      install_partner <= install_line[38:7];
    end else begin
      install_partner <= partner[notice_stage_entry];
    end
  end

  assign install_marked = marked_slots[install_entry];

  // Refresh the partner of every entry whose victim shares the word written
  for (genvar entry = 0; entry < PENDING_FILLS; entry++) begin : g_refresh
    assign refresh[entry] = install_write
                         && live[entry]
                         && (line[entry][6:0] == install_line[6:0])
                         && (victim[entry] == {install_way[1], !install_way[0]});
  end

  // Select the lowest entry that has a line and targets left
  for (genvar entry = 0; entry < PENDING_FILLS; entry++) begin : g_ready
    logic blocked;
    assign blocked = c_answer && !c_answer_first && (c_answer_entry == ENTRY_BITS'(entry));
    assign ready[entry] = live[entry]
                       && installed[entry]
                       && (first_pending[entry] || more_one[entry])
                       && !blocked;
  end

  assign answer_ready = |ready;

  always_comb begin
    answer_entry = '0;
    for (int entry = PENDING_FILLS - 1; entry >= 0; entry--) begin
      if (ready[entry]) begin
        answer_entry = ENTRY_BITS'(entry);
      end
    end
  end

  assign answer_fill_index = fill_index[answer_entry];

  // Advance the answer into C
  always_ff @(posedge clk) begin
    c_answer_entry <= answer_entry;
    c_answer_first <= first_pending[answer_entry];
    c_answer_first_last <= !more_one[answer_entry];
  end

  // Read the merged target at the list head, or take the first target
  assign target_read = c_answer && !c_answer_first;
  assign target_read_row = head[c_answer_entry];
  assign {answer_client, answer_tag} = first_target[c_answer_entry];

  // Advance the answer into D
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_answer <= 1'b0;
    end else begin
      d_answer <= c_answer;
    end
  end

  always_ff @(posedge clk) begin
    d_answer_entry <= c_answer_entry;
    d_answer_first <= c_answer_first;
    d_answer_first_last <= c_answer_first_last;
  end

  // Free the entry after its last target
  assign d_pop = d_answer && !d_answer_first;
  assign entry_freed = d_answer && (d_answer_first ? d_answer_first_last : !target_has_next);

  // Update the entry state
  for (genvar entry = 0; entry < PENDING_FILLS; entry++) begin : g_state
    logic allocate_here;
    logic free_here;
    logic mark_here;
    logic merge_here;
    logic install_here;
    logic answer_here;
    logic pop_here;
    logic sent_here;
    logic pop_next_has_next;
    logic load_here;
    logic fields_clock;
    logic fields_enable;
    logic partner_clock;
    logic partner_enable;
    logic [38:0] line_data;
    logic [1:0]  victim_data;
    logic [16:0] first_target_data;
    logic [31:0] partner_data;
    logic [6:0]  head_data;

    assign allocate_here = allocate && (offered_entry == ENTRY_BITS'(entry));
    assign free_here = entry_freed && (d_answer_entry == ENTRY_BITS'(entry));
    assign mark_here = (c_invalidation && match[entry]) || (flush && live[entry]);
    assign merge_here = merge && mergeable[entry];
    assign install_here = issue_install && (install_entry == ENTRY_BITS'(entry));
    assign answer_here = issue_answer && (answer_entry == ENTRY_BITS'(entry));
    assign pop_here = d_pop && (d_answer_entry == ENTRY_BITS'(entry));
    assign sent_here = miss_sent && (miss_sent_entry == ENTRY_BITS'(entry));

    // Take the second-row flag from the row read in D when the pop meets the next one
    assign pop_next_has_next = pop_here ? target_next_has_next : more_two[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[entry] <= 1'b0;
        marked[entry] <= 1'b0;
        installed[entry] <= 1'b0;
        unsent[entry] <= 1'b0;
        first_pending[entry] <= 1'b0;
        more_one[entry] <= 1'b0;
        more_two[entry] <= 1'b0;
      end else if (allocate_here) begin
        live[entry] <= 1'b1;
        marked[entry] <= flush;
        installed[entry] <= 1'b0;
        unsent[entry] <= 1'b1;
        first_pending[entry] <= 1'b1;
        more_one[entry] <= 1'b0;
        more_two[entry] <= 1'b0;
      end else begin
        live[entry] <= live[entry] && !free_here;
        marked[entry] <= marked[entry] || mark_here;
        installed[entry] <= installed[entry] || install_here;
        unsent[entry] <= unsent[entry] && !sent_here;
        if (answer_here && first_pending[entry]) begin
          first_pending[entry] <= 1'b0;
        end
        if (merge_here) begin
          more_one[entry] <= 1'b1;
          more_two[entry] <= more_one[entry];
        end else begin
          if (answer_here && !first_pending[entry]) begin
            more_one[entry] <= pop_next_has_next;
          end
          if (pop_here) begin
            more_two[entry] <= target_next_has_next;
          end
        end
      end
    end

    // Move the list head
    always_ff @(posedge clk) begin
      if (merge_here) begin
        head_data <= offered_row;
      end else if (pop_here) begin
        head_data <= target_next_row;
      end
    end

    assign head[entry] = head_data;

    // Record the fill line register
    always_ff @(posedge clk) begin
      if (install_here) begin
        fill_index[entry] <= install_fill_index;
      end
    end

    // Write the allocation fields into the offered entry on every lookup in C, so that the
    // gate's enable does not wait for the tag compare. The entry is free, so a hit or a merge
    // leaves nothing behind in it.
    assign load_here = c_lookup && offered_valid && (offered_entry == ENTRY_BITS'(entry));
    assign fields_enable = load_here || !rst_n;
    assign partner_enable = load_here || refresh[entry] || !rst_n;

    rlc_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (fields_enable),
      .test_enable (scan_en),
      .gated_clk   (fields_clock)
    );

    always_ff @(posedge fields_clock) begin
      line_data <= match_line[entry / COPY_SIZE];
      victim_data <= victim_way;
      first_target_data <= {c_client, c_tag};
    end

    assign line[entry] = line_data;
    assign victim[entry] = victim_data;
    assign first_target[entry] = first_target_data;

    rlc_clock_gate u_partner_gate (
      .clk         (clk),
      .enable      (partner_enable),
      .test_enable (scan_en),
      .gated_clk   (partner_clock)
    );

    always_ff @(posedge partner_clock) begin
      if (refresh[entry]) begin
        partner_data <= install_line[38:7];
      end else begin
        partner_data <= victim_partner;
      end
    end

    assign partner[entry] = partner_data;
  end

  // Tie off the slots past the last entry
  for (genvar entry = PENDING_FILLS; entry < ENTRY_SLOTS; entry++) begin : g_unused_slot
    assign head[entry] = '0;
    assign line[entry] = '0;
    assign victim[entry] = '0;
    assign first_target[entry] = '0;
    assign partner[entry] = '0;
  end

  assign marked_slots = ENTRY_SLOTS'(marked);

  // Hand the unsent misses to the miss sender
  assign miss_unsent = unsent & live;

  for (genvar entry = 0; entry < PENDING_FILLS; entry++) begin : g_miss_line
    assign entry_line[entry] = line[entry];
  end

  // Arm the checks once the reset has reached this unit, since the start state is random
  logic checks_armed;

  logic reset_seen;

  initial reset_seen = 1'b0;
  initial checks_armed = 1'b0;

  // Wait for two reset edges in a row, since the reset stages start in a random state
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the entry invariants
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!allocate || offered_valid)
        else $error("allocation without a free entry");
      assert (!merge || offered_row_valid)
        else $error("merge without a free target row");
      assert (!c_lookup || $onehot0(mergeable))
        else $error("line matches two mergeable entries");
      assert (fill_valid == install_valid)
        else $error("fill line without its notice two cycles ahead");
      assert (!issue_answer || answer_ready)
        else $error("answer issued with no entry ready");
      assert (!entry_freed || live[d_answer_entry])
        else $error("entry freed twice");
      assert (!miss_sent || miss_unsent[miss_sent_entry])
        else $error("miss sent for an entry without an unsent miss");
      if (notice_valid) begin
        assert (live[notice_entry] && !installed[notice_entry] && !unsent[notice_entry])
          else $error("fill notice for entry %0d with no miss outstanding", notice_entry);
      end
      if (issue_install) begin
        assert (live[install_entry] && !installed[install_entry])
          else $error("install of entry %0d that is not pending", install_entry);
      end
      for (int entry = 0; entry < PENDING_FILLS; entry++) begin
        if (merge && mergeable[entry]) begin
          assert (!installed[entry]
                  && !(c_answer && (c_answer_entry == ENTRY_BITS'(entry)))
                  && !(d_answer && (d_answer_entry == ENTRY_BITS'(entry))))
            else $error("merge onto entry %0d meets its answer", entry);
        end
      end
      for (int first = 0; first < PENDING_FILLS; first++) begin
        for (int second = first + 1; second < PENDING_FILLS; second++) begin
          if (live[first] && live[second] && !marked[first] && !marked[second]
              && !installed[first] && !installed[second]) begin
            assert (line[first] != line[second])
              else $error("entries %0d and %0d pend the same line", first, second);
          end
        end
      end
    end
  end

endmodule
