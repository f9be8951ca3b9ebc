module teb_tx_framer
  import teb_pkg::*;
(
  input  logic                   clk_t,
  input  logic                   rst_t,
  input  logic                   gate_open_t,
  input  logic [7:0]             page_cap,

  // switch port flow control
  input  logic                   tlp_in_take,
  input  logic [2:0]             classify_occupancy,
  output logic                   tlp_in_ready,
  output logic                   tlp_in_np_credit,

  // classified beats
  input  logic                   beat_valid,
  input  logic [BEAT_W-1:0]      beat_data,
  input  logic                   beat_sop,
  input  logic                   beat_eop,
  input  logic [DWEN_W-1:0]      beat_dwen,
  input  logic [PEER_W-1:0]      beat_peer,
  input  tlp_class_e             beat_class,
  input  logic                   beat_unmatched,
  input  logic                   beat_oversize,
  input  logic [4:0]             beat_beats,
  input  logic                   beat_last_full,
  input  logic                   beat_malformed,

  // peer status
  input  logic [PEERS-1:0]       peer_enable,
  input  logic [PEERS-1:0]       peer_down,
  input  logic [PEERS-1:0]       peer_restarting,
  input  logic [PEERS-1:0]       peer_hold,
  input  logic [PEERS-1:0]       peer_busy,

  // sender requests
  input  logic                   close_valid,
  input  logic [PEER_W-1:0]      close_peer,
  output logic                   close_done,
  output logic                   close_made,
  input  logic [PEERS-1:0]       close_ahead,
  input  logic                   drop_valid,
  input  logic [PEER_W-1:0]      drop_peer,
  output logic                   drop_done,
  input  logic                   limit_valid,
  input  logic [PEER_W-1:0]      limit_peer,
  input  logic [SEQ_W-1:0]       limit_value,

  // ring and page links for the sender's reads
  input  logic                   ring_read_valid,
  input  logic [PEER_W-1:0]      ring_read_peer,
  input  logic [3:0]             ring_read_index,
  output logic [POOL_ADDR_W-1:0] ring_read_addr,
  input  logic                   link_read_valid,
  input  logic [PAGE_W-1:0]      link_read_page,
  output logic [PAGE_W-1:0]      link_read_next,

  // descriptors of closing frames
  output logic                    descriptor_valid,
  output logic [PEER_W-1:0]       descriptor_peer,
  output logic [3:0]              descriptor_slot,
  output logic [DESCRIPTOR_W-1:0] descriptor_data,

  // pool writes
  output logic                   pool_write_valid,
  output logic [POOL_ADDR_W-1:0] pool_write_addr,
  output logic [BEAT_W-1:0]      pool_write_data,
  input  logic                   pool_write_ready,

  // peer state
  output logic                   event_valid,
  output logic                   event_reset,
  output logic [PEER_W-1:0]      event_peer,
  output logic                   event_open,
  input  logic                   event_ready,
  input  logic [PEERS*4-1:0]     head,
  input  logic [PEERS*4-1:0]     closed,
  input  logic                   result_valid,
  input  logic                   result_moved,
  input  logic [PEER_W-1:0]      result_peer,

  output logic [PEERS-1:0]       open_frame,
  output logic [PEERS-1:0]       credit_blocked,
  output logic                   count_unmatched,
  output logic                   count_malformed,
  output logic                   count_dropped_down,
  output logic                   frames_held,
  output logic                   busy
);

  localparam int FIFO_DEPTH = 6;
  localparam int FIFO_PTR_W = 3;
  localparam int PARK_W = 4;

  function automatic logic [BEAT_W-1:0] dword_mask(input logic [DWEN_W-1:0] dwen);
    logic [BEAT_W-1:0] mask;
    for (int d = 0; d < 4; d++) begin
      mask[d*32 +: 32] = {32{dwen[d]}};
    end
    return mask;
  endfunction

  function automatic logic [LAST_DWORDS_W-1:0] last_dwords(input logic [DWEN_W-1:0] dwen);
    if (dwen[3]) begin
      return 2'd3;
    end else if (dwen[2]) begin
      return 2'd2;
    end else if (dwen[1]) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // input queue behind the classifier
  logic [BEAT_W-1:0] fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_sop;
  logic [FIFO_DEPTH-1:0] fifo_eop;
  logic [DWEN_W-1:0] fifo_dwen [FIFO_DEPTH];
  logic [PEER_W-1:0] fifo_peer [FIFO_DEPTH];
  tlp_class_e fifo_class [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_unmatched;
  logic [FIFO_DEPTH-1:0] fifo_oversize;
  logic [4:0] fifo_beats [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_last_full;
  logic [FIFO_DEPTH-1:0] fifo_malformed;
  logic [FIFO_PTR_W-1:0] fifo_write_ptr;
  logic [FIFO_PTR_W-1:0] fifo_read_ptr;
  logic [FIFO_PTR_W-1:0] fifo_count;
  logic fifo_pop;

  logic head_valid;
  logic [BEAT_W-1:0] head_data;
  logic head_sop;
  logic head_eop;
  logic [DWEN_W-1:0] head_dwen;
  logic [PEER_W-1:0] head_peer;
  tlp_class_e head_class;
  logic head_unmatched;
  logic head_oversize;
  logic [4:0] head_beats;
  logic head_last_full;
  logic head_malformed;

  assign head_valid = fifo_count != '0;
  assign head_data = fifo_data[fifo_read_ptr];
  assign head_sop = fifo_sop[fifo_read_ptr];
  assign head_eop = fifo_eop[fifo_read_ptr];
  assign head_dwen = fifo_dwen[fifo_read_ptr];
  assign head_peer = fifo_peer[fifo_read_ptr];
  assign head_class = fifo_class[fifo_read_ptr];
  assign head_unmatched = fifo_unmatched[fifo_read_ptr];
  assign head_oversize = fifo_oversize[fifo_read_ptr];
  assign head_beats = fifo_beats[fifo_read_ptr];
  assign head_last_full = fifo_last_full[fifo_read_ptr];
  assign head_malformed = fifo_malformed[fifo_read_ptr];

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
    end else begin
      if (beat_valid) begin
        fifo_write_ptr <= fifo_write_ptr == FIFO_PTR_W'(FIFO_DEPTH - 1) ? '0 : fifo_write_ptr + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr == FIFO_PTR_W'(FIFO_DEPTH - 1) ? '0 : fifo_read_ptr + 1'b1;
      end
      fifo_count <= fifo_count + FIFO_PTR_W'(beat_valid) - FIFO_PTR_W'(fifo_pop);
    end
  end

  always_ff @(posedge clk_t) begin
    if (beat_valid) begin
      fifo_data[fifo_write_ptr] <= beat_data;
      fifo_sop[fifo_write_ptr] <= beat_sop;
      fifo_eop[fifo_write_ptr] <= beat_eop;
      fifo_dwen[fifo_write_ptr] <= beat_dwen;
      fifo_peer[fifo_write_ptr] <= beat_peer;
      fifo_class[fifo_write_ptr] <= beat_class;
      fifo_unmatched[fifo_write_ptr] <= beat_unmatched;
      fifo_oversize[fifo_write_ptr] <= beat_oversize;
      fifo_beats[fifo_write_ptr] <= beat_beats;
      fifo_last_full[fifo_write_ptr] <= beat_last_full;
      fifo_malformed[fifo_write_ptr] <= beat_malformed;
    end
  end

  // ready counts every beat already past the port, since the classifier never stalls
  logic ready_q;
  logic [3:0] committed;

  assign committed = 4'(fifo_count) + 4'(classify_occupancy) + 4'(tlp_in_take);

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= committed < 4'(FIFO_DEPTH);
    end
  end

  assign tlp_in_ready = ready_q && gate_open_t;

  // per-peer chain and open frame
  logic [PEERS-1:0] chain_valid;
  logic [PAGE_W-1:0] head_page [PEERS];
  logic [PAGE_W-1:0] tail_page [PEERS];
  logic [POOL_ADDR_W-1:0] write_addr [PEERS];
  logic [7:0] page_count [PEERS];
  logic [PEERS-1:0] open_valid;
  logic [POOL_ADDR_W-1:0] open_start [PEERS];
  logic [6:0] open_beats [PEERS];
  logic [COUNT_W-1:0] open_posted [PEERS];
  logic [COUNT_W-1:0] open_nonposted [PEERS];
  logic [COUNT_W-1:0] open_completion [PEERS];
  logic [DWEN_W-1:0] open_last_dwen [PEERS];
  logic [3:0] next_slot [PEERS];
  logic [SEQ_W-1:0] np_sent [PEERS];
  logic [SEQ_W-1:0] np_limit [PEERS];
  logic [PEERS-1:0] free_pending;

  // frame start rings and page links
  logic [POOL_ADDR_W-1:0] ring [PEERS][RING_DEPTH];
  logic [PAGE_W-1:0] link [POOL_PAGES];
  logic [POOL_PAGES-1:0] free_map;
  logic [7:0] free_count;

  // ring read port, shared by the sender and the page walker
  logic [PEER_W-1:0] walk_ring_peer;
  logic [3:0] walk_ring_index;
  logic [PEER_W-1:0] ring_peer;
  logic [3:0] ring_index;

  assign ring_peer = ring_read_valid ? ring_read_peer : walk_ring_peer;
  assign ring_index = ring_read_valid ? ring_read_index : walk_ring_index;
  assign ring_read_addr = ring[ring_peer][ring_index];

  // frames closed but not yet seen in the peer-state copies
  logic [2:0] flight_valid;
  logic [PEER_W-1:0] flight_peer [3];

  function automatic logic [4:0] closed_effective(input logic [PEER_W-1:0] peer,
                                                  input logic [PEERS*4-1:0] copies,
                                                  input logic [2:0] valid,
                                                  input logic [PEER_W-1:0] peer0,
                                                  input logic [PEER_W-1:0] peer1,
                                                  input logic [PEER_W-1:0] peer2);
    return 5'(copies[peer*4 +: 4]) + 5'(valid[0] && peer0 == peer) + 5'(valid[1] && peer1 == peer)
         + 5'(valid[2] && peer2 == peer);
  endfunction

  // Free page candidate, registered. A taken page leaves the map a cycle later, so that the allocation
  // reaches only one register and no map bit, and the candidate is stale for two cycles after it.
  logic [PAGE_W-1:0] alloc_page_q;
  logic alloc_found_q;
  logic last_alloc_valid;
  logic [1:0] alloc_age;
  logic taken_valid;
  logic [PAGE_W-1:0] taken_page;
  logic alloc_ready;
  logic [PAGE_W-1:0] lowest_free;
  logic any_free;

  always_comb begin
    lowest_free = '0;
    any_free = 1'b0;
    for (int page = POOL_PAGES - 1; page >= 0; page--) begin
      if (free_map[page]) begin
        lowest_free = PAGE_W'(page);
        any_free = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_t) begin
    alloc_page_q <= lowest_free;
    alloc_found_q <= any_free;
    taken_page <= alloc_page_q;
  end

  assign last_alloc_valid = alloc_age != '0;
  assign alloc_ready = alloc_found_q && !last_alloc_valid;

  // parking buffer for non-posted TLPs
  logic [NP_PARK_ENTRIES-1:0] park_used;
  logic [NP_PARK_ENTRIES-1:0] park_valid;
  logic [PEER_W-1:0] park_peer [NP_PARK_ENTRIES];
  logic [NP_PARK_ENTRIES-1:0] park_two;
  logic [DWEN_W-1:0] park_last_dwen [NP_PARK_ENTRIES];
  logic [BEAT_W-1:0] park_data [NP_PARK_ENTRIES][2];
  logic [PARK_W-1:0] park_next [NP_PARK_ENTRIES];
  logic [PEERS-1:0] list_valid;
  logic [PARK_W-1:0] list_head [PEERS];
  logic [PARK_W-1:0] list_tail [PEERS];

  logic [PARK_W-1:0] park_free_entry;
  logic park_free_found;

  always_comb begin
    park_free_entry = '0;
    park_free_found = 1'b0;
    for (int e = NP_PARK_ENTRIES - 1; e >= 0; e--) begin
      if (!park_used[e]) begin
        park_free_entry = PARK_W'(e);
        park_free_found = 1'b1;
      end
    end
  end

  // peers whose oldest parked TLP waits for credit, toward the sender's credit requests
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      credit_blocked <= '0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        credit_blocked[p] <= list_valid[p] && np_sent[p] == np_limit[p];
      end
    end
  end

  // oldest parked TLP of the lowest peer with credit
  logic [PEERS-1:0] park_ready;
  logic park_pick_valid;
  logic [PEER_W-1:0] park_pick_peer;
  logic [PARK_W-1:0] park_pick_entry;
  logic [PEER_W-1:0] park_lowest;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      park_ready[p] = list_valid[p] && np_sent[p] != np_limit[p] && peer_enable[p] && !peer_down[p] && !peer_hold[p]
                   && !peer_restarting[p];
    end
    park_lowest = '0;
    for (int p = PEERS - 1; p >= 0; p--) begin
      if (park_ready[p]) begin
        park_lowest = PEER_W'(p);
      end
    end
  end

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      park_pick_valid <= 1'b0;
    end else begin
      park_pick_valid <= park_ready != '0;
    end
  end

  always_ff @(posedge clk_t) begin
    park_pick_peer <= park_lowest;
    park_pick_entry <= list_head[park_lowest];
  end

  // writer
  typedef enum logic [3:0] {
    WRITER_IDLE,
    WRITER_CHECK,
    WRITER_CLOSE,
    WRITER_OPEN,
    WRITER_BEATS,
    WRITER_DISCARD,
    WRITER_PARK,
    WRITER_DROP,
    WRITER_RESET
  } writer_state_e;

  typedef enum logic [1:0] {
    OPERATION_INPUT,
    OPERATION_PARKED,
    OPERATION_CLOSE
  } operation_e;

  writer_state_e state;
  operation_e operation;
  logic [PEER_W-1:0] current_peer;
  logic [4:0] tlp_beats;
  tlp_class_e tlp_class;
  logic [PARK_W-1:0] tlp_entry;
  logic [DWEN_W-1:0] tlp_last_dwen;
  logic tlp_last_full;
  logic [4:0] tlp_count;
  logic open_after_close;
  logic drop_unmatched;
  logic drop_down;
  logic park_deferred;
  logic drop_open;
  logic drop_job_valid;

  // working copy of the current peer, and its next value written through to the arrays
  logic copy_valid;
  logic [POOL_ADDR_W-1:0] current_write;
  logic [PAGE_W-1:0] current_tail;
  logic current_open;
  logic [POOL_ADDR_W-1:0] current_start;
  logic [6:0] current_beats;
  logic [COUNT_W-1:0] current_posted;
  logic [COUNT_W-1:0] current_nonposted;
  logic [COUNT_W-1:0] current_completion;
  logic [DWEN_W-1:0] current_last_dwen;
  logic [3:0] current_slot;
  logic [POOL_ADDR_W-1:0] next_write;
  logic [PAGE_W-1:0] next_tail;
  logic next_open;
  logic [POOL_ADDR_W-1:0] next_start;
  logic [6:0] next_beats;
  logic [COUNT_W-1:0] next_posted;
  logic [COUNT_W-1:0] next_nonposted;
  logic [COUNT_W-1:0] next_completion;
  logic [DWEN_W-1:0] next_last_dwen;
  logic [3:0] next_slot_value;

  // rollback point of the TLP being written
  logic [POOL_ADDR_W-1:0] rollback_write;
  logic [PAGE_W-1:0] rollback_tail;
  logic rollback_chain;
  logic rollback_open;
  logic [1:0] rollback_count;
  logic [PAGE_W-1:0] rollback_page [3];

  // space check of the chosen TLP, on the live chain of the current peer
  logic [4:0] check_closed;
  logic need_close;
  logic can_close;
  logic opening;
  logic [4:0] needed_beats;
  logic [3:0] room;
  logic [1:0] needed_pages;
  logic space_ok;

  // the header counts each class in 5 bits, so a class count of 31 also fills a frame
  logic [COUNT_W-1:0] class_count;
  logic class_full;

  always_comb begin
    case (tlp_class)
      CLASS_POSTED: class_count = current_posted;
      CLASS_NONPOSTED: class_count = current_nonposted;
      default: class_count = current_completion;
    endcase
  end

  assign class_full = class_count == '1;
  assign check_closed = closed_effective(current_peer, closed, flight_valid, flight_peer[0], flight_peer[1], flight_peer[2]);
  // a frame of 92 TLP beats is within 1,500 bytes only while its last beat carries at most 12 bytes
  assign need_close = current_open && ((8'(current_beats) + 8'(tlp_beats) + 8'(tlp_last_full)) > 8'(FRAME_TLP_BEATS_MAX)
                                       || class_full);
  assign can_close = check_closed < 5'd15;
  assign opening = !current_open || need_close;
  // no beat is reserved for a new frame, so a TLP needs its own beats alone
  assign needed_beats = tlp_beats;
  assign room = (chain_valid[current_peer] && current_write[2:0] != 3'd0) ? 4'd8 - 4'(current_write[2:0]) : 4'd0;

  always_comb begin
    if (needed_beats <= 5'(room)) begin
      needed_pages = 2'd0;
    end else if (needed_beats <= 5'(room) + 5'd8) begin
      needed_pages = 2'd1;
    end else if (needed_beats <= 5'(room) + 5'd16) begin
      needed_pages = 2'd2;
    end else begin
      needed_pages = 2'd3;
    end
  end

  assign space_ok = (9'(page_count[current_peer]) + 9'(needed_pages)) <= 9'(page_cap)
                 && free_count >= 8'(needed_pages);

  // beat position, taking a new page when the tail page is full
  logic need_page;
  logic [POOL_ADDR_W-1:0] position;

  assign need_page = !chain_valid[current_peer] || current_write[2:0] == 3'd0;
  assign position = need_page ? {alloc_page_q, 3'd0} : current_write;

  // the writer closes only the frame of the peer in its working copy, the engine all others
  logic writer_close_request;

  // writer step
  logic slot_free;
  logic beat_step;
  logic take_position;
  logic write_beat;
  logic [BEAT_W-1:0] beat_source;
  logic [DWEN_W-1:0] beat_source_dwen;
  logic beat_available;
  logic beat_last;
  logic tlp_end;
  logic tlp_bad;
  logic [6:0] beats_after;
  logic frame_full;
  logic close_now;
  logic close_wanted;
  logic close_after;
  logic rollback;
  logic first_beat;
  logic open_take;
  logic close_taken;
  logic allocate;
  logic [1:0] rollback_frees;

  // close engine: closes another peer's open frame beside the writer, taking one slot cycle
  typedef enum logic {
    ENGINE_IDLE,
    ENGINE_CLOSE
  } engine_state_e;

  engine_state_e engine_state;
  logic [PEER_W-1:0] engine_peer;
  logic [POOL_ADDR_W-1:0] engine_start;
  logic [3:0] engine_slot;
  logic [DESCRIPTOR_W-1:0] engine_descriptor;
  logic engine_take;
  logic engine_closable;
  logic engine_write;
  logic engine_event;
  logic engine_taken;
  logic engine_busy;
  logic writer_event;

  assign slot_free = !pool_write_valid || pool_write_ready;
  assign engine_busy = engine_state != ENGINE_IDLE;

  always_comb begin
    if (operation == OPERATION_PARKED) begin
      beat_source = park_data[tlp_entry][tlp_count[0]];
      beat_source_dwen = (tlp_count + 1'b1 == tlp_beats) ? tlp_last_dwen : 4'b1111;
      beat_available = 1'b1;
      beat_last = tlp_count + 1'b1 == tlp_beats;
    end else begin
      beat_source = head_data;
      beat_source_dwen = head_dwen;
      beat_available = head_valid;
      beat_last = head_eop;
    end
  end

  // beats past the header's length are consumed without a write
  assign write_beat = tlp_count < tlp_beats;
  assign beat_step = state == WRITER_BEATS && beat_available && slot_free
                  && (!write_beat || !need_page || alloc_ready);
  assign take_position = beat_step && write_beat;
  assign open_take = state == WRITER_OPEN;
  assign allocate = take_position && need_page;
  // a frame starts at its first TLP beat, on a new page when the tail page is full
  assign first_beat = take_position && current_beats == '0 && tlp_count == '0;
  assign tlp_end = beat_step && beat_last;
  assign tlp_bad = operation == OPERATION_INPUT && head_malformed;
  assign rollback = tlp_end && tlp_bad;
  assign beats_after = current_beats + 7'(tlp_beats);
  assign frame_full = beats_after == 7'(FRAME_TLP_BEATS_MAX) || class_count == COUNT_W'(30);
  // The ring entry and the descriptor are written in every cycle of a close, from registers only, and the
  // writer's close goes first. A close goes to the peer state once the frame's last beat enters the pool.
  assign engine_write = engine_state == ENGINE_CLOSE && state != WRITER_CLOSE;
  assign writer_event = (state == WRITER_CLOSE && slot_free) || state == WRITER_RESET;
  assign engine_event = engine_write && slot_free;
  assign event_valid = writer_event || engine_event;
  assign close_taken = state == WRITER_CLOSE && writer_event && event_ready;
  assign engine_taken = engine_event && !writer_event && event_ready;
  assign rollback_frees = rollback ? rollback_count + 2'(allocate) : 2'd0;

  // Closing after the last TLP of a full frame, of a frame that a grant waits for, or of the frame of a
  // peer that is due, has no other frame to send and has no further TLP waiting. The due peer is judged a
  // cycle late from the sender's view, which sees a close two cycles after the copies do, so a peer stays
  // out of it for that long.
  logic ahead_now;
  logic [1:0] settle_valid;
  logic [PEER_W-1:0] settle_peer [2];
  logic close_ahead_current;
  logic close_early;

  assign ahead_now = close_ahead[current_peer]
                  && !(flight_valid[0] && flight_peer[0] == current_peer)
                  && !(flight_valid[1] && flight_peer[1] == current_peer)
                  && !(flight_valid[2] && flight_peer[2] == current_peer)
                  && !(settle_valid[0] && settle_peer[0] == current_peer)
                  && !(settle_valid[1] && settle_peer[1] == current_peer);

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      close_ahead_current <= 1'b0;
    end else begin
      close_ahead_current <= ahead_now && !close_taken && !engine_taken;
    end
  end

  assign close_now = closed_effective(current_peer, closed, flight_valid, flight_peer[0], flight_peer[1], flight_peer[2]) < 5'd15;
  assign close_wanted = (frame_full || writer_close_request || close_early) && close_now;
  assign close_after = tlp_end && !rollback && close_wanted;

  always_comb begin
    next_write = current_write;
    next_tail = current_tail;
    next_open = current_open;
    next_start = current_start;
    next_beats = current_beats;
    next_posted = current_posted;
    next_nonposted = current_nonposted;
    next_completion = current_completion;
    next_last_dwen = current_last_dwen;
    next_slot_value = current_slot;

    if (close_taken) begin
      next_slot_value = current_slot + 1'b1;
      next_open = 1'b0;
      next_beats = '0;
      next_posted = '0;
      next_nonposted = '0;
      next_completion = '0;
    end

    // the frame starts empty, and its start address comes with its first beat
    if (open_take) begin
      next_open = 1'b1;
      next_beats = '0;
      next_posted = '0;
      next_nonposted = '0;
      next_completion = '0;
    end

    if (take_position) begin
      next_write = position + 1'b1;
    end

    if (first_beat) begin
      next_start = position;
    end

    if (allocate) begin
      next_tail = alloc_page_q;
    end

    if (tlp_end) begin
      if (rollback) begin
        next_write = rollback_write;
        next_tail = rollback_tail;
        next_open = rollback_open;
      end else begin
        next_open = 1'b1;
        next_beats = beats_after;
        next_last_dwen = beat_source_dwen;
        case (tlp_class)
          CLASS_POSTED: next_posted = current_posted + 1'b1;
          CLASS_NONPOSTED: next_nonposted = current_nonposted + 1'b1;
          default: next_completion = current_completion + 1'b1;
        endcase
      end
    end
  end

  // operation choice, in idle or in the cycle that ends a TLP
  logic select_now;
  logic chain;
  logic candidate_valid;
  logic candidate_sop;
  logic [PEER_W-1:0] candidate_peer;
  tlp_class_e candidate_class;
  logic candidate_unmatched;
  logic [4:0] candidate_beats;
  logic candidate_last_full;
  logic [FIFO_PTR_W-1:0] peek_ptr;
  logic choose_drop;
  logic choose_close;
  logic choose_parked;
  logic choose_input;
  logic choose_any;
  logic discard_stray;
  logic [PEER_W-1:0] choose_peer;
  logic park_pick_current;
  logic wait_input;
  logic wait_parked;

  // everything but the end of the TLP is known early, so the last beat only gates the chain; a parked TLP
  // starts from idle only, where the entry just copied is no longer valid
  logic choice_input;
  logic choice_parked;
  logic choice_close;
  logic chain_ok;

  assign chain_ok = state == WRITER_BEATS && !(drop_valid && !drop_done) && !(park_pick_current && !wait_parked)
                 && (choice_input || choice_parked || choice_close)
                 && ((operation == OPERATION_INPUT && head_malformed) || !close_wanted);
  assign chain = tlp_end && chain_ok;
  assign select_now = state == WRITER_IDLE || chain;
  assign peek_ptr = fifo_read_ptr == FIFO_PTR_W'(FIFO_DEPTH - 1) ? '0 : fifo_read_ptr + 1'b1;

  // the beat ending an input TLP leaves this cycle, so the next one is peeked behind it
  always_comb begin
    if (state == WRITER_BEATS && operation == OPERATION_INPUT) begin
      candidate_valid = fifo_count >= FIFO_PTR_W'(2);
      candidate_sop = fifo_sop[peek_ptr];
      candidate_peer = fifo_peer[peek_ptr];
      candidate_class = fifo_class[peek_ptr];
      candidate_unmatched = fifo_unmatched[peek_ptr];
      candidate_beats = fifo_beats[peek_ptr];
      candidate_last_full = fifo_last_full[peek_ptr];
    end else begin
      candidate_valid = head_valid;
      candidate_sop = head_sop;
      candidate_peer = head_peer;
      candidate_class = head_class;
      candidate_unmatched = head_unmatched;
      candidate_beats = head_beats;
      candidate_last_full = head_last_full;
    end
  end

  // a due peer's frame stays open while its next TLP is already in view
  assign close_early = close_ahead_current && !(candidate_valid && candidate_sop && candidate_peer == current_peer);

  assign park_pick_current = park_pick_valid
                          && park_valid[park_pick_entry]
                          && list_valid[park_pick_peer]
                          && list_head[park_pick_peer] == park_pick_entry
                          && !peer_hold[park_pick_peer];

  assign writer_close_request = close_valid && !close_done && copy_valid && close_peer == current_peer;

  always_comb begin
    choice_close = 1'b0;
    choice_parked = 1'b0;
    choice_input = 1'b0;
    choose_peer = candidate_peer;
    if (writer_close_request) begin
      choice_close = 1'b1;
      choose_peer = close_peer;
    end else if (state == WRITER_IDLE && park_pick_current && !wait_parked && !(park_deferred && candidate_valid && !wait_input)
                 && !(engine_busy && park_pick_peer == engine_peer)) begin
      choice_parked = 1'b1;
      choose_peer = park_pick_peer;
    end else if (candidate_valid && candidate_sop && !wait_input && !(engine_busy && candidate_peer == engine_peer)) begin
      choice_input = 1'b1;
    end
  end

  always_comb begin
    choose_drop = 1'b0;
    choose_close = 1'b0;
    choose_parked = 1'b0;
    choose_input = 1'b0;
    discard_stray = 1'b0;
    if (state == WRITER_IDLE && drop_valid && !drop_done && !drop_job_valid && !(engine_busy && drop_peer == engine_peer)) begin
      choose_drop = 1'b1;
    end else if (select_now) begin
      choose_close = choice_close;
      choose_parked = choice_parked;
      choose_input = choice_input;
      discard_stray = state == WRITER_IDLE && !choice_close && !choice_parked && candidate_valid && !candidate_sop;
    end
  end

  assign choose_any = choose_close || choose_parked || choose_input;

  // a close asked by a grant is decided at once from the arrays
  logic close_possible;

  assign close_possible = (copy_valid && close_peer == current_peer ? current_open : open_valid[close_peer])
                       && closed_effective(close_peer, closed, flight_valid, flight_peer[0], flight_peer[1], flight_peer[2]) < 5'd15;

  // a drop is taken in idle only, and then names the peer itself
  logic [PEER_W-1:0] select_peer;

  assign select_peer = choose_drop ? drop_peer : choose_peer;

  // parked entries dropped with their peer
  logic [NP_PARK_ENTRIES-1:0] park_drop;
  logic [4:0] park_drop_count;

  always_comb begin
    park_drop_count = '0;
    for (int e = 0; e < NP_PARK_ENTRIES; e++) begin
      park_drop[e] = state == WRITER_DROP && park_valid[e] && park_peer[e] == current_peer;
      park_drop_count = park_drop_count + 5'(park_drop[e]);
    end
  end

  // writer state
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      state <= WRITER_IDLE;
      park_deferred <= 1'b0;
      close_done <= 1'b0;
      close_made <= 1'b0;
      drop_done <= 1'b0;
    end else begin
      close_done <= engine_taken || (engine_take && !engine_closable);
      close_made <= engine_taken;
      drop_done <= 1'b0;
      case (state)
        WRITER_IDLE: begin
          if (choose_drop) begin
            state <= WRITER_DROP;
          end else if (choose_close && !close_possible) begin
            close_done <= 1'b1;
          end else if (choose_close) begin
            state <= WRITER_CLOSE;
          end else if (choose_any) begin
            state <= WRITER_CHECK;
          end
        end

        WRITER_CHECK: begin
          if (operation == OPERATION_CLOSE) begin
            if (current_open && can_close) begin
              state <= WRITER_CLOSE;
            end else begin
              state <= WRITER_IDLE;
              close_done <= 1'b1;
            end
          end else if (operation == OPERATION_INPUT && (drop_unmatched || drop_down || head_oversize)) begin
            state <= WRITER_DISCARD;
          end else if (peer_hold[current_peer]) begin
            state <= WRITER_IDLE;
          end else if (operation == OPERATION_INPUT && tlp_class == CLASS_NONPOSTED) begin
            state <= park_free_found ? WRITER_PARK : WRITER_IDLE;
          end else if ((need_close && !can_close) || !space_ok) begin
            state <= WRITER_IDLE;
            park_deferred <= operation == OPERATION_PARKED;
          end else begin
            park_deferred <= 1'b0;
            if (need_close) begin
              state <= WRITER_CLOSE;
            end else if (opening) begin
              state <= WRITER_OPEN;
            end else begin
              state <= WRITER_BEATS;
            end
          end
        end

        // a grant that waits for this peer is answered by whichever close comes first
        WRITER_CLOSE: begin
          if (close_taken) begin
            state <= open_after_close ? WRITER_OPEN : WRITER_IDLE;
            close_done <= writer_close_request;
            close_made <= writer_close_request;
          end
        end

        WRITER_OPEN: begin
          state <= WRITER_BEATS;
        end

        WRITER_BEATS: begin
          if (tlp_end) begin
            if (close_after) begin
              state <= WRITER_CLOSE;
            end else if (choose_any) begin
              state <= WRITER_CHECK;
            end else begin
              state <= WRITER_IDLE;
            end
          end
        end

        WRITER_DISCARD: begin
          if (head_valid && head_eop) begin
            state <= WRITER_IDLE;
          end
        end

        WRITER_PARK: begin
          if (head_valid && head_eop) begin
            state <= WRITER_IDLE;
          end
        end

        WRITER_DROP: begin
          state <= WRITER_RESET;
        end

        WRITER_RESET: begin
          if (event_ready) begin
            state <= WRITER_IDLE;
            drop_done <= 1'b1;
          end
        end

        default: state <= WRITER_IDLE;
      endcase
    end
  end

  assign event_reset = state == WRITER_RESET;
  assign event_peer = writer_event ? current_peer : engine_peer;
  assign event_open = drop_open;

  // close engine
  assign engine_take = engine_state == ENGINE_IDLE && close_valid && !close_done && !writer_close_request
                    && !((choose_any || choose_drop) && select_peer == close_peer);
  assign engine_closable = open_valid[close_peer]
                        && closed_effective(close_peer, closed, flight_valid, flight_peer[0], flight_peer[1], flight_peer[2]) < 5'd15;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_take && engine_closable) begin
            engine_state <= ENGINE_CLOSE;
          end
        end
        default: begin
          if (engine_taken) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_t) begin
    if (engine_take) begin
      engine_peer <= close_peer;
      engine_start <= open_start[close_peer];
      engine_slot <= next_slot[close_peer];
      engine_descriptor <= {last_dwords(open_last_dwen[close_peer]), open_completion[close_peer],
                            open_nonposted[close_peer], open_posted[close_peer], open_beats[close_peer]};
    end
  end

  assign fifo_pop = (state == WRITER_BEATS && operation == OPERATION_INPUT && beat_step)
                 || (state == WRITER_DISCARD && head_valid)
                 || (state == WRITER_PARK && head_valid)
                 || discard_stray;

  // A TLP without space is retried only after a page is freed or a window moved, because each
  // retry holds the page walker off its peer for a cycle and steady retries would starve it.
  logic space_failed;
  logic space_changed;

  assign space_failed = state == WRITER_CHECK && operation != OPERATION_CLOSE && !peer_hold[current_peer]
                     && !(operation == OPERATION_INPUT && (drop_unmatched || drop_down || head_oversize
                                                           || tlp_class == CLASS_NONPOSTED))
                     && ((need_close && !can_close) || !space_ok);
  assign space_changed = walk_free || drop_free || rollback || result_valid;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      wait_input <= 1'b0;
      wait_parked <= 1'b0;
    end else begin
      if (space_changed) begin
        wait_input <= 1'b0;
        wait_parked <= 1'b0;
      end
      if (space_failed && operation == OPERATION_INPUT) begin
        wait_input <= 1'b1;
      end
      if (space_failed && operation == OPERATION_PARKED) begin
        wait_parked <= 1'b1;
      end
    end
  end

  // the copy is newer than the arrays only in the cycle it changes, and a drop makes it stale
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      copy_valid <= 1'b0;
    end else if (choose_drop) begin
      copy_valid <= 1'b0;
    end else if (choose_any) begin
      copy_valid <= 1'b1;
    end
  end

  // operation registers and working copy, loaded in idle only
  logic load_copy;

  assign load_copy = (state == WRITER_IDLE && (choose_drop || choose_any) && !(copy_valid && select_peer == current_peer))
                  || (chain && choose_peer != current_peer);

  always_ff @(posedge clk_t) begin
    if (load_copy) begin
      current_write <= write_addr[select_peer];
      current_tail <= tail_page[select_peer];
      current_open <= open_valid[select_peer];
      current_start <= open_start[select_peer];
      current_beats <= open_beats[select_peer];
      current_posted <= open_posted[select_peer];
      current_nonposted <= open_nonposted[select_peer];
      current_completion <= open_completion[select_peer];
      current_last_dwen <= open_last_dwen[select_peer];
      current_slot <= next_slot[select_peer];
    end else begin
      current_write <= next_write;
      current_tail <= next_tail;
      current_open <= next_open;
      current_start <= next_start;
      current_beats <= next_beats;
      current_posted <= next_posted;
      current_nonposted <= next_nonposted;
      current_completion <= next_completion;
      current_last_dwen <= next_last_dwen;
      current_slot <= next_slot_value;
    end

    if (choose_drop || choose_any) begin
      current_peer <= select_peer;
      tlp_count <= '0;
      drop_open <= load_copy ? open_valid[select_peer] : next_open;
      if (choose_close) begin
        operation <= OPERATION_CLOSE;
        tlp_beats <= '0;
        tlp_last_full <= 1'b0;
      end else if (choose_parked) begin
        operation <= OPERATION_PARKED;
        tlp_beats <= park_two[park_pick_entry] ? 5'd2 : 5'd1;
        tlp_class <= CLASS_NONPOSTED;
        tlp_entry <= park_pick_entry;
        tlp_last_dwen <= park_last_dwen[park_pick_entry];
        tlp_last_full <= park_last_dwen[park_pick_entry] == 4'b1111;
      end else begin
        operation <= OPERATION_INPUT;
        tlp_beats <= candidate_beats;
        tlp_last_full <= candidate_last_full;
        tlp_class <= candidate_class;
        drop_unmatched <= candidate_unmatched || !peer_enable[candidate_peer];
        drop_down <= peer_down[candidate_peer];
      end
    end else if (beat_step || (state == WRITER_PARK && head_valid)) begin
      tlp_count <= tlp_count + 1'b1;
    end

    if (choose_close) begin
      open_after_close <= 1'b0;
    end

    if (state == WRITER_CHECK) begin
      open_after_close <= operation != OPERATION_CLOSE;
      if (operation == OPERATION_INPUT && tlp_class == CLASS_NONPOSTED) begin
        tlp_entry <= park_free_entry;
      end
      rollback_write <= current_write;
      rollback_tail <= current_tail;
      rollback_chain <= chain_valid[current_peer];
      rollback_open <= current_open && !need_close;
      rollback_count <= '0;
    end

    if (close_after) begin
      open_after_close <= 1'b0;
    end

    // ring entry of the frame being closed
    if (state == WRITER_CLOSE) begin
      ring[current_peer][current_slot] <= current_start;
    end else if (engine_write) begin
      ring[engine_peer][engine_slot] <= engine_start;
    end

    if (allocate && rollback_count != 2'd3) begin
      rollback_page[rollback_count] <= alloc_page_q;
      rollback_count <= rollback_count + 1'b1;
    end
  end

  // pool write slot
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      pool_write_valid <= 1'b0;
    end else if (slot_free) begin
      pool_write_valid <= take_position;
    end
  end

  always_ff @(posedge clk_t) begin
    if (slot_free) begin
      pool_write_addr <= position;
      pool_write_data <= beat_source & dword_mask(beat_source_dwen);
    end
  end

  // descriptor of the frame being closed, beside its ring entry
  assign descriptor_valid = state == WRITER_CLOSE || engine_write;
  assign descriptor_peer = state == WRITER_CLOSE ? current_peer : engine_peer;
  assign descriptor_slot = state == WRITER_CLOSE ? current_slot : engine_slot;
  assign descriptor_data = state == WRITER_CLOSE
                         ? {last_dwords(current_last_dwen), current_completion, current_nonposted, current_posted, current_beats}
                         : engine_descriptor;

  // parking buffer writes
  always_ff @(posedge clk_t) begin
    if (state == WRITER_PARK && head_valid && tlp_count < 5'd2) begin
      park_data[tlp_entry][tlp_count[0]] <= head_data & dword_mask(head_dwen);
    end
    if (state == WRITER_PARK && head_valid && head_eop) begin
      park_peer[tlp_entry] <= current_peer;
      park_two[tlp_entry] <= tlp_count != '0;
      park_last_dwen[tlp_entry] <= head_dwen;
    end
  end

  logic park_done;
  logic park_bad;
  logic park_copied;

  assign park_done = state == WRITER_PARK && head_valid && head_eop;
  assign park_bad = park_done && head_malformed;
  assign park_copied = tlp_end && operation == OPERATION_PARKED;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      park_used <= '0;
      park_valid <= '0;
      list_valid <= '0;
    end else begin
      if (state == WRITER_CHECK && operation == OPERATION_INPUT && tlp_class == CLASS_NONPOSTED
          && !drop_unmatched && !drop_down && !head_oversize && !peer_hold[current_peer] && park_free_found) begin
        park_used[park_free_entry] <= 1'b1;
      end

      if (park_bad) begin
        park_used[tlp_entry] <= 1'b0;
      end

      // a good entry joins the tail of its peer's list
      if (park_done && !park_bad) begin
        park_valid[tlp_entry] <= 1'b1;
        list_valid[current_peer] <= 1'b1;
        list_tail[current_peer] <= tlp_entry;
        if (list_valid[current_peer]) begin
          park_next[list_tail[current_peer]] <= tlp_entry;
        end else begin
          list_head[current_peer] <= tlp_entry;
        end
      end

      if (park_copied) begin
        park_used[tlp_entry] <= 1'b0;
        park_valid[tlp_entry] <= 1'b0;
        if (list_tail[current_peer] == tlp_entry) begin
          list_valid[current_peer] <= 1'b0;
        end else begin
          list_head[current_peer] <= park_next[tlp_entry];
        end
      end

      if (state == WRITER_DROP) begin
        list_valid[current_peer] <= 1'b0;
        park_used <= park_used & ~park_drop;
        park_valid <= park_valid & ~park_drop;
      end
    end
  end

  // non-posted credits back to the switch port, one a cycle
  logic [4:0] credit_pending;
  logic [4:0] credit_add;

  assign credit_add = 5'(park_copied)
                    + 5'(park_bad)
                    + 5'(state == WRITER_DISCARD && head_valid && head_eop && tlp_class == CLASS_NONPOSTED)
                    + park_drop_count;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      credit_pending <= '0;
      tlp_in_np_credit <= 1'b0;
    end else begin
      credit_pending <= credit_pending + credit_add - 5'(credit_pending != '0);
      tlp_in_np_credit <= credit_pending != '0;
    end
  end

  // counters
  logic discard_end;

  assign discard_end = state == WRITER_DISCARD && head_valid && head_eop;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      count_unmatched <= 1'b0;
      count_malformed <= 1'b0;
      count_dropped_down <= 1'b0;
    end else begin
      count_malformed <= (discard_end && head_malformed) || rollback || park_bad;
      count_unmatched <= discard_end && !head_malformed && drop_unmatched;
      count_dropped_down <= discard_end && !head_malformed && !drop_unmatched && drop_down;
    end
  end

  // closes in flight toward the peer-state copies
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      flight_valid <= '0;
      settle_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], close_taken || engine_taken};
      settle_valid <= {settle_valid[0], flight_valid[2]};
    end
  end

  always_ff @(posedge clk_t) begin
    flight_peer[0] <= close_taken ? current_peer : engine_peer;
    flight_peer[1] <= flight_peer[0];
    flight_peer[2] <= flight_peer[1];
    settle_peer[0] <= flight_peer[2];
    settle_peer[1] <= settle_peer[0];
  end

  // per-peer arrays, written through from the working copy
  logic write_back;

  assign write_back = copy_valid && state != WRITER_DROP && state != WRITER_RESET;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      open_valid <= '0;
      for (int p = 0; p < PEERS; p++) begin
        next_slot[p] <= '0;
        np_sent[p] <= '0;
        np_limit[p] <= '0;
      end
    end else begin
      if (write_back) begin
        write_addr[current_peer] <= next_write;
        tail_page[current_peer] <= next_tail;
        open_valid[current_peer] <= next_open;
        open_start[current_peer] <= next_start;
        open_beats[current_peer] <= next_beats;
        open_posted[current_peer] <= next_posted;
        open_nonposted[current_peer] <= next_nonposted;
        open_completion[current_peer] <= next_completion;
        open_last_dwen[current_peer] <= next_last_dwen;
        next_slot[current_peer] <= next_slot_value;
      end

      if (engine_taken) begin
        open_valid[engine_peer] <= 1'b0;
        open_beats[engine_peer] <= '0;
        open_posted[engine_peer] <= '0;
        open_nonposted[engine_peer] <= '0;
        open_completion[engine_peer] <= '0;
        next_slot[engine_peer] <= engine_slot + 1'b1;
      end

      if (limit_valid) begin
        np_limit[limit_peer] <= limit_value;
      end

      if (park_copied) begin
        np_sent[current_peer] <= np_sent[current_peer] + 1'b1;
      end

      if (state == WRITER_DROP) begin
        open_valid[current_peer] <= 1'b0;
        next_slot[current_peer] <= '0;
        np_sent[current_peer] <= '0;
        np_limit[current_peer] <= '0;
      end
    end
  end

  // page walkers
  logic walk_free;
  logic [PAGE_W-1:0] walk_free_page;
  logic [PEER_W-1:0] walk_peer;
  logic drop_free;
  logic [PAGE_W-1:0] drop_page;
  logic [PAGE_W-1:0] drop_tail;

  // one link read port: the sender's reads first, then the dropped chain, then the acknowledged pages
  logic [PAGE_W-1:0] link_page;
  logic [PAGE_W-1:0] link_next;

  assign link_page = link_read_valid ? link_read_page : (drop_job_valid ? drop_page : walk_free_page);
  assign link_next = link[link_page];
  assign link_read_next = link_next;

  // chains: the writer allocates, the walkers and a rollback free
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      chain_valid <= '0;
      free_map <= '1;
      free_count <= 8'(POOL_PAGES);
      alloc_age <= '0;
      taken_valid <= 1'b0;
      for (int p = 0; p < PEERS; p++) begin
        page_count[p] <= '0;
      end
    end else begin
      alloc_age <= {alloc_age[0], allocate};

      // a page taken back in the cycle it is taken never leaves the map, and every later free goes first
      taken_valid <= allocate && !rollback;
      if (taken_valid) begin
        free_map[taken_page] <= 1'b0;
      end

      if (allocate) begin
        if (chain_valid[current_peer]) begin
          link[current_tail] <= alloc_page_q;
        end else begin
          head_page[current_peer] <= alloc_page_q;
          chain_valid[current_peer] <= 1'b1;
        end
      end

      if (walk_free) begin
        free_map[walk_free_page] <= 1'b1;
        if (head_page[walk_peer] == tail_page[walk_peer]) begin
          chain_valid[walk_peer] <= 1'b0;
        end else begin
          head_page[walk_peer] <= link_next;
        end
      end

      if (drop_free) begin
        free_map[drop_page] <= 1'b1;
      end

      if (rollback) begin
        for (int r = 0; r < 3; r++) begin
          if (2'(r) < rollback_count) begin
            free_map[rollback_page[r]] <= 1'b1;
          end
        end
        if (allocate) begin
          free_map[alloc_page_q] <= 1'b1;
        end
        if (!rollback_chain) begin
          chain_valid[current_peer] <= 1'b0;
        end
      end

      // the walker keeps off the writer's peer, so the two updates never meet
      if (state == WRITER_DROP) begin
        page_count[current_peer] <= '0;
      end else if (allocate || rollback) begin
        page_count[current_peer] <= page_count[current_peer] + 8'(allocate) - 8'(rollback_frees);
      end
      if (walk_free) begin
        page_count[walk_peer] <= page_count[walk_peer] - 1'b1;
      end

      if (state == WRITER_DROP) begin
        chain_valid[current_peer] <= 1'b0;
      end

      free_count <= free_count - 8'(allocate) + 8'(walk_free) + 8'(drop_free) + 8'(rollback_frees);
    end
  end

  // dropped chain, freed one page a cycle
  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      drop_job_valid <= 1'b0;
    end else if (state == WRITER_DROP) begin
      drop_job_valid <= chain_valid[current_peer];
      drop_page <= head_page[current_peer];
      drop_tail <= tail_page[current_peer];
    end else if (drop_free) begin
      if (drop_page == drop_tail) begin
        drop_job_valid <= 1'b0;
      end else begin
        drop_page <= link_next;
      end
    end
  end

  assign drop_free = drop_job_valid && !link_read_valid;

  // Acknowledged pages are freed one a cycle up to the oldest frame still held. A peer that holds no
  // frame gives back its tail page too, so idle peers keep no partly filled page from the pool.
  logic [PEERS-1:0] walk_blocked;
  logic [PEERS-1:0] walk_candidates;
  logic walk_valid;
  logic [PEER_W-1:0] walk_lowest;
  logic keep_ok;
  logic [PEER_W-1:0] keep_peer;
  logic keep_all;
  logic [PAGE_W-1:0] keep_page;
  logic walk_done;
  logic [3:0] walk_closed;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      walk_blocked[p] = (state != WRITER_IDLE && current_peer == PEER_W'(p))
                     || (flight_valid[0] && flight_peer[0] == PEER_W'(p))
                     || (flight_valid[1] && flight_peer[1] == PEER_W'(p))
                     || (flight_valid[2] && flight_peer[2] == PEER_W'(p))
                     || (engine_busy && engine_peer == PEER_W'(p))
                     || peer_busy[p]
                     || peer_hold[p];
    end
  end

  always_comb begin
    walk_candidates = free_pending & ~walk_blocked;
    if (walk_done) begin
      walk_candidates[walk_peer] = 1'b0;
    end
    walk_lowest = '0;
    for (int p = PEERS - 1; p >= 0; p--) begin
      if (walk_candidates[p]) begin
        walk_lowest = PEER_W'(p);
      end
    end
  end

  // the peer's oldest frame, looked up a stage ahead of the keep page
  logic lookup_valid;
  logic [PEER_W-1:0] lookup_peer;
  logic lookup_closed;
  logic [3:0] lookup_head;
  logic lookup_open;
  logic [PAGE_W-1:0] lookup_start;

  assign walk_closed = closed[walk_peer*4 +: 4];

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= walk_valid && !walk_blocked[walk_peer];
    end
  end

  always_ff @(posedge clk_t) begin
    lookup_peer <= walk_peer;
    lookup_closed <= walk_closed != '0;
    lookup_head <= head[walk_peer*4 +: 4];
    lookup_open <= open_valid[walk_peer];
    lookup_start <= open_start[walk_peer][POOL_ADDR_W-1:3];
  end

  assign walk_ring_peer = lookup_peer;
  assign walk_ring_index = lookup_head;

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      keep_ok <= 1'b0;
    end else begin
      keep_ok <= lookup_valid && lookup_peer == walk_peer && !walk_blocked[walk_peer]
              && !(lookup_closed && ring_read_valid);
    end
  end

  always_ff @(posedge clk_t) begin
    keep_peer <= lookup_peer;
    if (lookup_closed) begin
      keep_page <= ring_read_addr[POOL_ADDR_W-1:3];
      keep_all <= 1'b0;
    end else if (lookup_open) begin
      keep_page <= lookup_start;
      keep_all <= 1'b0;
    end else begin
      keep_all <= 1'b1;
    end
  end

  assign walk_free = walk_valid && keep_ok && keep_peer == walk_peer && !walk_blocked[walk_peer] && chain_valid[walk_peer]
                  && (keep_all || head_page[walk_peer] != keep_page) && !link_read_valid && !drop_job_valid;
  assign walk_free_page = head_page[walk_peer];
  assign walk_done = walk_valid && keep_ok && keep_peer == walk_peer && !walk_blocked[walk_peer] && !walk_free
                  && !(chain_valid[walk_peer] && (keep_all || head_page[walk_peer] != keep_page));

  always_ff @(posedge clk_t) begin
    if (rst_t) begin
      walk_valid <= 1'b0;
      walk_peer <= '0;
      free_pending <= '0;
    end else begin
      // a new acknowledgement of the peer being walked starts its walk again on the newer state
      if (result_valid && result_moved && walk_valid && result_peer == walk_peer) begin
        walk_valid <= 1'b0;
      end else if (!walk_valid || walk_done || walk_blocked[walk_peer]) begin
        walk_valid <= walk_candidates != '0;
        walk_peer <= walk_lowest;
      end
      for (int p = 0; p < PEERS; p++) begin
        if (result_valid && result_moved && result_peer == PEER_W'(p)) begin
          free_pending[p] <= 1'b1;
        end else if ((walk_done && walk_peer == PEER_W'(p)) || (state == WRITER_DROP && current_peer == PEER_W'(p))) begin
          free_pending[p] <= 1'b0;
        end
      end
    end
  end

  // status
  logic [PEERS-1:0] closed_any;

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      closed_any[p] = closed[p*4 +: 4] != '0;
    end
  end

  assign open_frame = open_valid;
  assign frames_held = open_valid != '0 || closed_any != '0 || free_pending != '0 || drop_job_valid;
  assign busy = frames_held
             || fifo_count != '0
             || state != WRITER_IDLE
             || park_used != '0
             || credit_pending != '0
             || tlp_in_np_credit
             || count_unmatched
             || count_malformed
             || count_dropped_down
             || pool_write_valid
             || flight_valid != '0
             || close_done
             || drop_done
             || engine_busy;

endmodule
