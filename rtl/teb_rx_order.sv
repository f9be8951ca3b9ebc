module teb_rx_order
  import teb_pkg::*;
(
  input  logic                   clk_x,
  input  logic                   clk_x_free,
  input  logic                   rst_x,
  input  logic                   scan_en,

  input  logic                   store_valid,
  input  logic                   store_start,
  input  tlp_class_e             store_class,
  input  logic [4:0]             store_beats,
  input  logic [PEER_W-1:0]      store_peer,
  input  logic [BEAT_W-1:0]      store_data,
  output logic                   store_room,
  input  logic                   frame_end,
  input  logic                   frame_commit,

  input  logic                   restart_valid,
  input  logic [PEER_W-1:0]      restart_peer,
  input  logic [PEERS-1:0]       peer_restarting,
  input  logic [PEER_W-1:0]      hdr_peer,
  output logic [SEQ_W-1:0]       hdr_np_limit,
  output logic                   np_leave_valid,
  output logic [PEER_W-1:0]      np_leave_peer,

  output logic                   tlp_out_valid,
  output logic [BEAT_W-1:0]      tlp_out_data,
  output logic                   tlp_out_sop,
  output logic                   tlp_out_eop,
  output logic [DWEN_W-1:0]      tlp_out_dwen,
  input  logic                   tlp_out_credit_p,
  input  logic                   tlp_out_credit_np,
  input  logic                   tlp_out_credit_cpl,

  output logic                   busy
);

  localparam int QUEUE_W = $clog2(RX_DESCRIPTORS);
  localparam int POINTER_W = QUEUE_W + 1;
  localparam int SLOT_W = $clog2(RX_NP_SLOTS);
  localparam int SHARE = RX_NP_SLOTS_PER_PEER;
  localparam logic [7:0] POSTED_FIRST = 8'(RX_POSTED_BASE);
  localparam logic [7:0] POSTED_LAST = 8'(RX_POSTED_BASE + RX_POSTED_BEATS - 1);
  localparam logic [7:0] CPL_FIRST = 8'(RX_CPL_BASE);
  localparam logic [7:0] CPL_LAST = 8'(RX_CPL_BASE + RX_CPL_BEATS - 1);
  localparam logic [7:0] NP_FIRST = 8'(RX_NP_BASE);

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic two_beats;
  } np_entry_t;

  function automatic logic [7:0] next_posted(input logic [7:0] address);
    next_posted = (address == POSTED_LAST) ? POSTED_FIRST : address + 8'd1;
  endfunction

  function automatic logic [7:0] next_cpl(input logic [7:0] address);
    next_cpl = (address == CPL_LAST) ? CPL_FIRST : address + 8'd1;
  endfunction

  function automatic logic [DWEN_W-1:0] last_dwen(input logic [1:0] tail);
    case (tail)
      2'd1: last_dwen = 4'b0001;
      2'd2: last_dwen = 4'b0011;
      2'd3: last_dwen = 4'b0111;
      default: last_dwen = 4'b1111;
    endcase
  endfunction

  // store side decode
  logic store_posted;
  logic store_np;
  logic store_cpl;
  logic commit;
  logic rollback;

  assign store_posted = store_valid && store_class == CLASS_POSTED;
  assign store_np = store_valid && store_class == CLASS_NONPOSTED;
  assign store_cpl = store_valid && store_class == CLASS_COMPLETION;
  assign commit = frame_end && frame_commit;
  assign rollback = frame_end && !frame_commit;

  // egress issue state, declared early for the pointer updates
  logic issue_active;
  tlp_class_e issue_class;
  logic [7:0] issue_address;
  logic [7:0] issue_address_next;
  logic [4:0] issue_left;
  logic issue_last;
  logic issue_first;
  logic [SLOT_W-1:0] issue_slot;
  logic issue_posted_beat;
  logic issue_cpl_beat;
  logic issue_np_end;
  logic pick;
  logic pick_posted;
  logic pick_np;
  logic pick_cpl;

  assign issue_posted_beat = issue_active && issue_class == CLASS_POSTED;
  assign issue_cpl_beat = issue_active && issue_class == CLASS_COMPLETION;
  assign issue_np_end = issue_active && issue_class == CLASS_NONPOSTED && issue_last;

  // posted queue and region
  // The used count holds the committed beats and those of the frame in
  // progress. A beat leaves the count after the cycle that reads it, so a store
  // never writes the beat that egress reads in the same cycle.
  logic [4:0] posted_entries [RX_DESCRIPTORS];
  logic [POINTER_W-1:0] posted_head;
  logic [POINTER_W-1:0] posted_head_next;
  logic [POINTER_W-1:0] posted_tail;
  logic [POINTER_W-1:0] posted_tail_tentative;
  logic [POINTER_W-1:0] posted_tail_next;
  logic [POINTER_W-1:0] posted_tail_kept;
  logic [7:0] posted_write;
  logic [7:0] posted_write_committed;
  logic [7:0] posted_write_next;
  logic [7:0] posted_read;
  logic [6:0] posted_used;
  logic [6:0] posted_used_next;
  logic [6:0] posted_tentative;
  logic posted_beat_free;
  logic posted_entry_free;

  assign posted_head_next = posted_head + POINTER_W'(pick_posted);
  assign posted_tail_next = posted_tail_tentative + POINTER_W'(store_posted && store_start);
  assign posted_tail_kept = rollback ? posted_tail : posted_tail_next;
  assign posted_write_next = store_posted ? next_posted(posted_write) : posted_write;
  assign posted_used_next = rollback ? posted_used - posted_tentative - 7'(issue_posted_beat)
                                     : posted_used + 7'(store_posted) - 7'(issue_posted_beat);

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      posted_head <= '0;
      posted_tail <= '0;
      posted_tail_tentative <= '0;
      posted_write <= POSTED_FIRST;
      posted_write_committed <= POSTED_FIRST;
      posted_read <= POSTED_FIRST;
      posted_used <= '0;
      posted_tentative <= '0;
      posted_beat_free <= 1'b1;
      posted_entry_free <= 1'b1;
    end else begin
      if (commit) begin
        posted_tail <= posted_tail_next;
        posted_write_committed <= posted_write_next;
      end
      posted_tail_tentative <= posted_tail_kept;
      posted_write <= rollback ? posted_write_committed : posted_write_next;
      posted_tentative <= frame_end ? '0 : posted_tentative + 7'(store_posted);
      posted_used <= posted_used_next;
      posted_head <= posted_head_next;
      if (issue_posted_beat) begin
        posted_read <= issue_address_next;
      end
      posted_beat_free <= posted_used_next != 7'(RX_POSTED_BEATS);
      posted_entry_free <= pick_posted || posted_tail_kept - posted_head != POINTER_W'(RX_DESCRIPTORS);
    end
  end

  always_ff @(posedge clk_x) begin
    if (store_posted && store_start) begin
      posted_entries[posted_tail_tentative[QUEUE_W-1:0]] <= store_beats;
    end
  end

  // completion queue and region
  logic [4:0] cpl_entries [RX_DESCRIPTORS];
  logic [POINTER_W-1:0] cpl_posted [RX_DESCRIPTORS];
  logic [RX_DESCRIPTORS-1:0] cpl_blocked;
  logic [POINTER_W-1:0] cpl_head;
  logic [POINTER_W-1:0] cpl_head_next;
  logic [POINTER_W-1:0] cpl_tail;
  logic [POINTER_W-1:0] cpl_tail_tentative;
  logic [POINTER_W-1:0] cpl_tail_next;
  logic [POINTER_W-1:0] cpl_tail_kept;
  logic [7:0] cpl_write;
  logic [7:0] cpl_write_committed;
  logic [7:0] cpl_write_next;
  logic [7:0] cpl_read;
  logic [6:0] cpl_used;
  logic [6:0] cpl_used_next;
  logic [6:0] cpl_tentative;
  logic cpl_beat_free;
  logic cpl_entry_free;

  assign cpl_head_next = cpl_head + POINTER_W'(pick_cpl);
  assign cpl_tail_next = cpl_tail_tentative + POINTER_W'(store_cpl && store_start);
  assign cpl_tail_kept = rollback ? cpl_tail : cpl_tail_next;
  assign cpl_write_next = store_cpl ? next_cpl(cpl_write) : cpl_write;
  assign cpl_used_next = rollback ? cpl_used - cpl_tentative - 7'(issue_cpl_beat)
                                  : cpl_used + 7'(store_cpl) - 7'(issue_cpl_beat);

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      cpl_head <= '0;
      cpl_tail <= '0;
      cpl_tail_tentative <= '0;
      cpl_write <= CPL_FIRST;
      cpl_write_committed <= CPL_FIRST;
      cpl_read <= CPL_FIRST;
      cpl_used <= '0;
      cpl_tentative <= '0;
      cpl_beat_free <= 1'b1;
      cpl_entry_free <= 1'b1;
    end else begin
      if (commit) begin
        cpl_tail <= cpl_tail_next;
        cpl_write_committed <= cpl_write_next;
      end
      cpl_tail_tentative <= cpl_tail_kept;
      cpl_write <= rollback ? cpl_write_committed : cpl_write_next;
      cpl_tentative <= frame_end ? '0 : cpl_tentative + 7'(store_cpl);
      cpl_used <= cpl_used_next;
      cpl_head <= cpl_head_next;
      if (issue_cpl_beat) begin
        cpl_read <= issue_address_next;
      end
      cpl_beat_free <= cpl_used_next != 7'(RX_CPL_BEATS);
      cpl_entry_free <= pick_cpl || cpl_tail_kept - cpl_head != POINTER_W'(RX_DESCRIPTORS);
    end
  end

  always_ff @(posedge clk_x) begin
    if (store_cpl && store_start) begin
      cpl_entries[cpl_tail_tentative[QUEUE_W-1:0]] <= store_beats;
      cpl_posted[cpl_tail_tentative[QUEUE_W-1:0]] <= posted_tail_tentative;
    end
  end

  // non-posted slots and order queue
  // Every queue entry holds a busy slot, so the queue is never short of
  // entries while a slot is free. The free slot of the storing peer is
  // registered from the next slot state, which holds because store_peer
  // changes at least two cycles before the first store of its frame.
  np_entry_t np_entries [RX_DESCRIPTORS];
  logic [POINTER_W-1:0] np_posted [RX_DESCRIPTORS];
  logic [RX_DESCRIPTORS-1:0] np_blocked;
  logic [RX_NP_SLOTS-1:0] slot_busy;
  logic [RX_NP_SLOTS-1:0] slot_tentative;
  logic [RX_NP_SLOTS-1:0] slot_busy_next;
  logic [RX_NP_SLOTS-1:0] slot_tentative_next;
  logic [POINTER_W-1:0] np_head;
  logic [POINTER_W-1:0] np_head_next;
  logic [POINTER_W-1:0] np_tail;
  logic [POINTER_W-1:0] np_tail_tentative;
  logic [POINTER_W-1:0] np_tail_next;
  logic [SLOT_W-1:0] slot_new;
  logic slot_free;
  logic [SLOT_W-1:0] slot_new_next;
  logic slot_free_next;
  logic [SLOT_W-1:0] slot_current;
  logic [SLOT_W-1:0] store_slot;

  assign np_head_next = np_head + POINTER_W'(pick_np);
  assign np_tail_next = np_tail_tentative + POINTER_W'(store_np && store_start);
  assign store_slot = store_start ? slot_new : slot_current;

  always_comb begin
    slot_busy_next = slot_busy;
    slot_tentative_next = slot_tentative;
    for (int s = 0; s < RX_NP_SLOTS; s++) begin
      if (store_np && store_start && slot_new == SLOT_W'(s)) begin
        slot_busy_next[s] = !rollback;
        slot_tentative_next[s] = !frame_end;
      end else if (rollback && slot_tentative[s]) begin
        slot_busy_next[s] = 1'b0;
        slot_tentative_next[s] = 1'b0;
      end else begin
        if (issue_np_end && issue_slot == SLOT_W'(s)) begin
          slot_busy_next[s] = 1'b0;
        end
        if (frame_end) begin
          slot_tentative_next[s] = 1'b0;
        end
      end
    end
  end

  // first free slot of the peer's share
  always_comb begin
    slot_new_next = SLOT_W'(store_peer * SHARE);
    slot_free_next = 1'b0;
    for (int j = SHARE - 1; j >= 0; j--) begin
      if (!slot_busy_next[SLOT_W'(store_peer * SHARE + j)]) begin
        slot_new_next = SLOT_W'(store_peer * SHARE + j);
        slot_free_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      np_head <= '0;
      np_tail <= '0;
      np_tail_tentative <= '0;
      slot_busy <= '0;
      slot_tentative <= '0;
      slot_new <= '0;
      slot_free <= 1'b0;
      slot_current <= '0;
    end else begin
      if (commit) begin
        np_tail <= np_tail_next;
      end
      if (rollback) begin
        np_tail_tentative <= np_tail;
      end else begin
        np_tail_tentative <= np_tail_next;
      end
      np_head <= np_head_next;
      slot_busy <= slot_busy_next;
      slot_tentative <= slot_tentative_next;
      slot_new <= slot_new_next;
      slot_free <= slot_free_next;
      if (store_np && store_start) begin
        slot_current <= slot_new;
      end
    end
  end

  always_ff @(posedge clk_x) begin
    if (store_np && store_start) begin
      np_entries[np_tail_tentative[QUEUE_W-1:0]] <= '{slot: slot_new, two_beats: store_beats[1]};
      np_posted[np_tail_tentative[QUEUE_W-1:0]] <= posted_tail_tentative;
    end
  end

  // room for the beat on offer
  always_comb begin
    case (store_class)
      CLASS_POSTED: store_room = posted_beat_free && (!store_start || posted_entry_free);
      CLASS_COMPLETION: store_room = cpl_beat_free && (!store_start || cpl_entry_free);
      CLASS_NONPOSTED: store_room = !store_start || slot_free;
      default: store_room = 1'b1;
    endcase
  end

  // posted ordering marks
  // An entry stays blocked until the posted head has been seen equal to its
  // posted count. The posted head moves by one at most per cycle, so the
  // equality is never skipped, and a wrapped count cannot unblock an entry.
  always_ff @(posedge clk_x) begin
    for (int e = 0; e < RX_DESCRIPTORS; e++) begin
      if (store_np && store_start && np_tail_tentative[QUEUE_W-1:0] == QUEUE_W'(e)) begin
        np_blocked[e] <= 1'b1;
      end else if (np_posted[e] == posted_head) begin
        np_blocked[e] <= 1'b0;
      end
      if (store_cpl && store_start && cpl_tail_tentative[QUEUE_W-1:0] == QUEUE_W'(e)) begin
        cpl_blocked[e] <= 1'b1;
      end else if (cpl_posted[e] == posted_head) begin
        cpl_blocked[e] <= 1'b0;
      end
    end
  end

  // switch port credits
  logic [2:0] credit_pulse;
  logic [2:0] credit_spent;
  logic [7:0] credit_count [3];
  logic [2:0] credit_ok;

  always_ff @(posedge clk_x_free) begin
    if (rst_x) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= {tlp_out_credit_cpl, tlp_out_credit_np, tlp_out_credit_p};
    end
  end

  // The available flag is kept apart from the count so that the pick does not
  // wait for the count arithmetic.
  always_ff @(posedge clk_x) begin
    for (int c = 0; c < 3; c++) begin
      if (rst_x) begin
        credit_count[c] <= '0;
        credit_ok[c] <= 1'b0;
      end else begin
        credit_count[c] <= credit_count[c] + 8'(credit_pulse[c] && credit_count[c] != 8'hff) - 8'(credit_spent[c]);
        credit_ok[c] <= credit_pulse[c] || credit_count[c][7:1] != '0 || (credit_count[c] == 8'd1 && !credit_spent[c]);
      end
    end
  end

  // queue heads
  // The head entries and their readiness are registered every cycle from the
  // head that this cycle's pick leaves, so that the pick starts from registers.
  // The heads are also kept one-hot, so the late pick only rotates a select.
  // The readiness compares against the current tail, one cycle late, which
  // lets an entry written in the commit cycle reach its head register first.
  // A blocked entry is clear when the posted head reaches its count now or
  // with this cycle's posted pick, because its flag follows a cycle later.
  logic [RX_DESCRIPTORS-1:0] posted_select;
  logic [RX_DESCRIPTORS-1:0] cpl_select;
  logic [RX_DESCRIPTORS-1:0] np_select;
  logic [RX_DESCRIPTORS-1:0] posted_select_next;
  logic [RX_DESCRIPTORS-1:0] cpl_select_next;
  logic [RX_DESCRIPTORS-1:0] np_select_next;
  logic [4:0] posted_first;
  logic [4:0] cpl_first;
  np_entry_t np_first;
  logic [4:0] posted_first_next;
  logic [4:0] cpl_first_next;
  np_entry_t np_first_next;
  logic posted_open;
  logic cpl_open;
  logic np_open;
  logic cpl_clear;
  logic np_clear;
  logic [POINTER_W-1:0] posted_after;
  logic [POINTER_W-1:0] cpl_mark;
  logic [POINTER_W-1:0] np_mark;
  logic cpl_mark_blocked;
  logic np_mark_blocked;
  logic ready_posted;
  logic ready_cpl;
  logic ready_np;

  assign posted_after = posted_head + POINTER_W'(1);
  assign posted_select_next = pick_posted ? {posted_select[RX_DESCRIPTORS-2:0], posted_select[RX_DESCRIPTORS-1]} : posted_select;
  assign cpl_select_next = pick_cpl ? {cpl_select[RX_DESCRIPTORS-2:0], cpl_select[RX_DESCRIPTORS-1]} : cpl_select;
  assign np_select_next = pick_np ? {np_select[RX_DESCRIPTORS-2:0], np_select[RX_DESCRIPTORS-1]} : np_select;

  always_comb begin
    posted_first_next = '0;
    cpl_first_next = '0;
    np_first_next = '0;
    cpl_mark = '0;
    np_mark = '0;
    cpl_mark_blocked = 1'b0;
    np_mark_blocked = 1'b0;
    for (int e = 0; e < RX_DESCRIPTORS; e++) begin
      posted_first_next = posted_first_next | ({5{posted_select_next[e]}} & posted_entries[e]);
      cpl_first_next = cpl_first_next | ({5{cpl_select_next[e]}} & cpl_entries[e]);
      np_first_next = np_first_next | ({$bits(np_entry_t){np_select_next[e]}} & np_entries[e]);
      cpl_mark = cpl_mark | ({POINTER_W{cpl_select_next[e]}} & cpl_posted[e]);
      np_mark = np_mark | ({POINTER_W{np_select_next[e]}} & np_posted[e]);
      cpl_mark_blocked = cpl_mark_blocked | (cpl_select_next[e] & cpl_blocked[e]);
      np_mark_blocked = np_mark_blocked | (np_select_next[e] & np_blocked[e]);
    end
  end

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      posted_select <= RX_DESCRIPTORS'(1);
      cpl_select <= RX_DESCRIPTORS'(1);
      np_select <= RX_DESCRIPTORS'(1);
      posted_open <= 1'b0;
      cpl_open <= 1'b0;
      np_open <= 1'b0;
    end else begin
      posted_select <= posted_select_next;
      cpl_select <= cpl_select_next;
      np_select <= np_select_next;
      posted_open <= posted_head_next != posted_tail;
      cpl_open <= cpl_head_next != cpl_tail;
      np_open <= np_head_next != np_tail;
    end
  end

  always_ff @(posedge clk_x) begin
    posted_first <= posted_first_next;
    cpl_first <= cpl_first_next;
    np_first <= np_first_next;
    cpl_clear <= !cpl_mark_blocked || cpl_mark == posted_head || (pick_posted && cpl_mark == posted_after);
    np_clear <= !np_mark_blocked || np_mark == posted_head || (pick_posted && np_mark == posted_after);
  end

  assign ready_posted = posted_open && credit_ok[0];
  assign ready_cpl = cpl_open && cpl_clear && credit_ok[2];
  assign ready_np = np_open && np_clear && credit_ok[1];

  // round robin pick
  tlp_class_e last_class;
  logic can_pick;

  assign can_pick = !issue_active || issue_last;

  always_comb begin
    pick_posted = 1'b0;
    pick_np = 1'b0;
    pick_cpl = 1'b0;
    case (last_class)
      CLASS_POSTED: begin
        pick_np = ready_np;
        pick_cpl = !ready_np && ready_cpl;
        pick_posted = !ready_np && !ready_cpl && ready_posted;
      end
      CLASS_NONPOSTED: begin
        pick_cpl = ready_cpl;
        pick_posted = !ready_cpl && ready_posted;
        pick_np = !ready_cpl && !ready_posted && ready_np;
      end
      default: begin
        pick_posted = ready_posted;
        pick_np = !ready_posted && ready_np;
        pick_cpl = !ready_posted && !ready_np && ready_cpl;
      end
    endcase
    pick_posted = pick_posted && can_pick;
    pick_np = pick_np && can_pick;
    pick_cpl = pick_cpl && can_pick;
  end

  assign pick = pick_posted || pick_np || pick_cpl;
  assign credit_spent = {pick_cpl, pick_np, pick_posted};

  // issue, one beat a cycle
  always_comb begin
    case (issue_class)
      CLASS_POSTED: issue_address_next = next_posted(issue_address);
      CLASS_COMPLETION: issue_address_next = next_cpl(issue_address);
      default: issue_address_next = issue_address + 8'd1;
    endcase
  end

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      issue_active <= 1'b0;
      issue_class <= CLASS_POSTED;
      issue_last <= 1'b0;
      issue_first <= 1'b0;
      last_class <= CLASS_COMPLETION;
    end else begin
      issue_active <= pick || (issue_active && !issue_last);
      issue_first <= pick;
      if (pick_posted) begin
        issue_class <= CLASS_POSTED;
        last_class <= CLASS_POSTED;
        issue_last <= posted_first == 5'd1;
      end else if (pick_np) begin
        issue_class <= CLASS_NONPOSTED;
        last_class <= CLASS_NONPOSTED;
        issue_last <= !np_first.two_beats;
      end else if (pick_cpl) begin
        issue_class <= CLASS_COMPLETION;
        last_class <= CLASS_COMPLETION;
        issue_last <= cpl_first == 5'd1;
      end else if (issue_active) begin
        issue_last <= issue_left == 5'd2;
      end
    end
  end

  always_ff @(posedge clk_x) begin
    if (pick_posted) begin
      issue_address <= issue_posted_beat ? issue_address_next : posted_read;
      issue_left <= posted_first;
    end else if (pick_np) begin
      issue_address <= NP_FIRST + 8'({np_first.slot, 1'b0});
      issue_left <= np_first.two_beats ? 5'd2 : 5'd1;
      issue_slot <= np_first.slot;
    end else if (pick_cpl) begin
      issue_address <= issue_cpl_beat ? issue_address_next : cpl_read;
      issue_left <= cpl_first;
    end else if (issue_active) begin
      issue_address <= issue_address_next;
      issue_left <= issue_left - 5'd1;
    end
  end

  // payload macros, two side by side per 128 beats
  logic [1:0] write_pair;
  logic [7:0] write_address;
  logic [1:0] read_pair;
  logic [63:0] read_data [4];

  always_comb begin
    case (store_class)
      CLASS_POSTED: write_address = posted_write;
      CLASS_COMPLETION: write_address = cpl_write;
      default: write_address = NP_FIRST + 8'({store_slot, !store_start});
    endcase
  end

  assign write_pair[0] = store_valid && !write_address[7];
  assign write_pair[1] = store_valid && write_address[7];
  assign read_pair[0] = issue_active && !issue_address[7];
  assign read_pair[1] = issue_active && issue_address[7];

  for (genvar m = 0; m < 4; m++) begin : g_payload
    teb_sram_2p_128x64 u_payload (
      .clk        (clk_x),
      .scan_en    (scan_en),
      .write_en   (write_pair[m / 2]),
      .write_addr (write_address[6:0]),
      .write_data (store_data[64 * (m % 2) +: 64]),
      .read_en    (read_pair[m / 2]),
      .read_addr  (issue_address[6:0]),
      .read_data  (read_data[m])
    );
  end

  // read data register stage and egress outputs
  // The last dword enables follow from the header in dword 0 of the TLP's
  // first beat, which the read data bring, so the queues do not keep them.
  logic data_valid;
  logic data_pair;
  logic data_sop;
  logic data_eop;
  logic [4:0] first_fields;
  logic [1:0] first_tail;
  logic [1:0] held_tail;
  logic [1:0] beat_tail;

  // fmt bits 30 and 29, TD bit 15, length bits 1 and 0
  assign first_fields = data_pair ? {read_data[2][30:29], read_data[2][15], read_data[2][1:0]}
                                  : {read_data[0][30:29], read_data[0][15], read_data[0][1:0]};
  assign first_tail = (first_fields[3] ? 2'd0 : 2'd3) + (first_fields[4] ? first_fields[1:0] : 2'd0) + 2'(first_fields[2]);
  assign beat_tail = data_sop ? first_tail : held_tail;

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      data_valid <= 1'b0;
      tlp_out_valid <= 1'b0;
      tlp_out_sop <= 1'b0;
      tlp_out_eop <= 1'b0;
      tlp_out_dwen <= '0;
    end else begin
      data_valid <= issue_active;
      tlp_out_valid <= data_valid;
      if (data_valid) begin
        tlp_out_sop <= data_sop;
        tlp_out_eop <= data_eop;
        tlp_out_dwen <= data_eop ? last_dwen(beat_tail) : 4'b1111;
      end
    end
  end

  always_ff @(posedge clk_x) begin
    data_pair <= issue_address[7];
    data_sop <= issue_first;
    data_eop <= issue_last;
    if (data_valid && data_sop) begin
      held_tail <= first_tail;
    end
    tlp_out_data <= data_pair ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};
  end

  // non-posted credit limit per peer
  // A TLP leaves the count at the cycle after its last beat, when its slot
  // frees too, so a restart sees each slot either held or returned. After a
  // restart the limit starts at the share less the slots still held.
  localparam int HELD_W = $clog2(SHARE + 1);

  function automatic logic [SEQ_W-1:0] restart_limit(input logic [SHARE-1:0] held);
    logic [HELD_W-1:0] count;
    count = '0;
    for (int j = 0; j < SHARE; j++) begin
      count = count + HELD_W'(held[j]);
    end
    restart_limit = SEQ_W'(SHARE) - SEQ_W'(count);
  endfunction

  logic [SEQ_W-1:0] np_limit [PEERS];
  logic [PEERS-1:0] np_limit_moved;
  logic [SEQ_W-1:0] np_limit_next;

  assign np_limit_next = np_limit[np_leave_peer] + SEQ_W'(1);

  always_ff @(posedge clk_x) begin
    if (rst_x) begin
      np_leave_valid <= 1'b0;
      np_leave_peer <= '0;
      np_limit_moved <= '0;
      for (int p = 0; p < PEERS; p++) begin
        np_limit[p] <= SEQ_W'(SHARE);
      end
    end else begin
      np_leave_valid <= issue_np_end;
      if (issue_np_end) begin
        np_leave_peer <= PEER_W'(issue_slot / SHARE);
      end
      for (int p = 0; p < PEERS; p++) begin
        if (peer_restarting[p] || (restart_valid && restart_peer == PEER_W'(p))) begin
          np_limit[p] <= restart_limit(slot_busy[p * SHARE +: SHARE]);
          np_limit_moved[p] <= 1'b0;
        end else if (np_leave_valid && np_leave_peer == PEER_W'(p)) begin
          np_limit[p] <= np_limit_next;
          np_limit_moved[p] <= 1'b1;
        end
      end
    end
  end

  // The lookup gives the restart limit as soon as a peer restarts. The limit
  // itself is set when the region next runs, which the busy term below forces.
  logic [SHARE-1:0] hdr_held;

  assign hdr_held = slot_busy[hdr_peer * SHARE +: SHARE];
  assign hdr_np_limit = peer_restarting[hdr_peer] ? restart_limit(hdr_held) : np_limit[hdr_peer];

  assign busy = posted_head != posted_tail
             || cpl_head != cpl_tail
             || np_head != np_tail
             || posted_open
             || cpl_open
             || np_open
             || issue_active
             || data_valid
             || tlp_out_valid
             || credit_pulse != '0
             || np_leave_valid
             || |(peer_restarting & np_limit_moved);

endmodule
