package teb_pkg;

  // sizes
  localparam int PEERS = 16;
  localparam int PEER_W = $clog2(PEERS);
  localparam int INDEX_W = 6;
  localparam int SEQ_W = 12;
  localparam int TS_W = 16;
  localparam int BEAT_W = 128;
  localparam int KEEP_W = 16;
  localparam int DWEN_W = 4;
  localparam int POOL_BEATS = 1024;
  localparam int POOL_ADDR_W = 10;
  localparam int PAGE_BEATS = 8;
  localparam int POOL_PAGES = 128;
  localparam int PAGE_W = 7;
  localparam int RING_DEPTH = 16;
  localparam int FRAME_BEATS_MAX = 94;
  localparam int FRAME_TLP_BEATS_MAX = 92;
  localparam int FRAME_BEATS_MIN = 4;
  localparam int TLP_BEATS_MAX = 17;
  localparam int NP_TLP_BEATS_MAX = 2;
  localparam int NP_PARK_ENTRIES = 16;
  localparam int COUNT_W = 5;
  localparam int LENGTH_W = 7;
  localparam int RESTART_W = 8;
  localparam int LAST_DWORDS_W = 2;
  localparam int DESCRIPTOR_W = 7 + 3 * COUNT_W + LAST_DWORDS_W;

  // receive payload regions, in beats
  localparam int RX_POSTED_BASE = 0;
  localparam int RX_POSTED_BEATS = 96;
  localparam int RX_CPL_BASE = 96;
  localparam int RX_CPL_BEATS = 96;
  localparam int RX_NP_BASE = 192;
  localparam int RX_NP_SLOTS = 32;
  localparam int RX_NP_SLOT_BEATS = 2;
  localparam int RX_NP_SLOTS_PER_PEER = RX_NP_SLOTS / PEERS;
  localparam int RX_DESCRIPTORS = 32;

  // frame header
  localparam logic [3:0] FRAME_VERSION = 4'd1;
  localparam int FLAG_NAK = 0;
  localparam int FLAG_RESTART = 1;
  localparam int FLAG_RESTART_ACK = 2;
  localparam int FLAG_DATA = 3;

  typedef struct packed {
    logic [7:0] peer_index;
    logic [3:0] version;
    logic [3:0] flags;
    logic [15:0] ethertype;
    logic [47:0] source;
    logic [47:0] destination;
  } eth_header_t;

  typedef struct packed {
    logic [28:0] zero;
    logic [RESTART_W-1:0] restart_number;
    logic [COUNT_W-1:0] cpl_count;
    logic [COUNT_W-1:0] np_count;
    logic [COUNT_W-1:0] p_count;
    logic [LENGTH_W-1:0] length;
    logic echo_valid;
    logic [TS_W-1:0] echo;
    logic [TS_W-1:0] ts;
    logic [SEQ_W-1:0] np_limit;
    logic [SEQ_W-1:0] ack;
    logic [SEQ_W-1:0] seq;
  } link_header_t;

  // tlp classes
  typedef enum logic [1:0] {
    CLASS_POSTED = 2'd0,
    CLASS_NONPOSTED = 2'd1,
    CLASS_COMPLETION = 2'd2,
    CLASS_NONE = 2'd3
  } tlp_class_e;

  // receive events toward the transmit side, one per cycle; duplicate asks for an ACK,
  // for a duplicate frame, a credit request or a non-posted TLP that left egress
  typedef struct packed {
    logic [PEER_W-1:0] peer;
    logic data_accepted;
    logic duplicate;
    logic send_nak;
    logic ack_valid;
    logic nak;
    logic [SEQ_W-1:0] ack;
    logic [SEQ_W-1:0] np_limit;
    logic restart;
    logic restart_new;
    logic restart_ack;
    logic [RESTART_W-1:0] restart_number;
  } rx_event_t;

  // global registers as seen by the core domain
  typedef struct packed {
    logic [47:0] local_mac;
    logic [15:0] ethertype;
    logic [15:0] ack_delay;
    logic [14:0] retx_timeout;
    logic [3:0] down_limit;
    logic [7:0] page_cap;
    logic [15:0] pace_target;
    logic [11:0] pace_step;
    logic [3:0] pace_shift;
    logic [11:0] pace_min_interval;
    logic [11:0] pace_max_interval;
    logic [11:0] pace_init_interval;
  } config_t;

  // counters, one increment bit each
  localparam int CNT_TLP_UNMATCHED = 0;
  localparam int CNT_TLP_MALFORMED = 1;
  localparam int CNT_TLP_DROPPED_DOWN = 2;
  localparam int CNT_FRAMES_SENT = 3;
  localparam int CNT_FRAMES_REPLAYED = 4;
  localparam int CNT_TIMER_EXPIRIES = 5;
  localparam int CNT_RX_ACCEPTED = 6;
  localparam int CNT_RX_BAD_FCS = 7;
  localparam int CNT_RX_DUPLICATE = 8;
  localparam int CNT_RX_OUT_OF_ORDER = 9;
  localparam int CNT_RX_REFUSED = 10;
  localparam int CNT_RX_ACK_IGNORED = 11;
  localparam int CNT_RX_BAD_HEADER = 12;
  localparam int CNT_INFLIGHT_DROPPED = 13;
  localparam int CNT_RTT_DROPPED = 14;
  localparam int COUNTERS = 15;

  // peer table fields
  localparam logic [2:0] FIELD_CTRL = 3'd0;
  localparam logic [2:0] FIELD_MAC_LO = 3'd1;
  localparam logic [2:0] FIELD_MAC_HI = 3'd2;
  localparam logic [2:0] FIELD_WIN_BASE_LO = 3'd3;
  localparam logic [2:0] FIELD_WIN_BASE_HI = 3'd4;
  localparam logic [2:0] FIELD_WIN_LIMIT_LO = 3'd5;
  localparam logic [2:0] FIELD_WIN_LIMIT_HI = 3'd6;
  localparam logic [2:0] FIELD_BUS_RANGE = 3'd7;

endpackage
