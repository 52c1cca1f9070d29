// Self-checking top-level testbench of els
`timescale 1ns/1ps

module els_tb;
  import els_model::*;

  // Check groups
  typedef enum int {
    G_DATA,
    G_ORDER,
    G_FRAGMENTS,
    G_PRIORITY,
    G_ROUND_ROBIN,
    G_PAUSE,
    G_MULTICAST,
    G_DROPS,
    G_ERRORS,
    G_RELEASE,
    G_RESET,
    G_CONFIG,
    G_PORTS,
    G_UNKNOWN,
    G_COMPLETE,
    G_SCAN
  } group_t;
  localparam int GROUPS = 16;

  string group_name[GROUPS];
  longint checks[GROUPS];
  longint failures[GROUPS];
  int errors;

  localparam longint FAR = 64'h3FFF_FFFF_FFFF_FFFF;
  // Pause and eligibility are judged from port activity, so these bound
  // what the bench cannot see. A pick shows as a read request 2 to 4
  // cycles later and uses the pause mask sampled 4 cycles before it, so a
  // request in cycle r follows the mask of cycles r-8 to r-6; one cycle
  // more on each side is allowed. A queued cell is eligible 64 cycles after
  // its descriptor was taken, and a head-cache entry is refilled within 16
  // cycles of its pop.
  localparam int PAUSE_WINDOW_FIRST = 9;
  localparam int PAUSE_WINDOW_LAST = 5;
  localparam int QUEUED_SETTLE = 64;
  localparam int HEAD_REFILL = 16;
  // A core reset is synchronized and stretched to at least four cycles.
  // Counted from the first cycle with core_rst_n low: descriptors taken in
  // the first five cycles are lost, desc_ready is low from the sixth, the
  // other outputs from the seventh, and the domain is still in reset eight
  // cycles in, or one cycle after core_rst_n rises if that is later.
  localparam int RESET_LOSES = 4;
  localparam int RESET_READY_LOW = 5;
  localparam int RESET_REACH = 6;
  localparam int RESET_STRETCH = 8;
  // No read request comes before this many cycles after the first core edge
  // that samples core_rst_n high, whatever the length of the pulse
  localparam int RESET_FIRST_REQUEST = 25;
  // A SerDes reset stops the pair's picks within this many core cycles
  localparam int TX_RESET_REACH = 8;
  // Words that may still leave a link after a reset asserts, in tx cycles
  localparam int CORE_RESET_LEAK = 32;
  localparam int TX_RESET_LEAK = 8;
  // The core side of a pair is in reset from the second core edge after the
  // third tx edge that samples tx_rst_n low. A core edge this close to that
  // tx edge may see it one cycle earlier or later.
  localparam real FLUSH_GUARD_NS = 0.02;
  // A reply is in its reply slot this many core cycles after its cell is
  // taken, for an address of a partition and for one of the top
  localparam int REPLY_SLOT_PARTITION = 12;
  localparam int REPLY_SLOT_TOP = 9;
  // Core cycles of the scan phase
  localparam int SCAN_CYCLES = 64;
  // scan_en changes at least this far from every clock edge, so that the tx
  // edge that first sees a change is never in doubt
  localparam real SCAN_GUARD_NS = 0.02;
  // Core cycles from the end of the reset that follows a scan phase until
  // every link must have sent its abort word
  localparam int SCAN_ABORT_WAIT = 48;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic tx_clk[PAIRS];
  logic tx_rst_n[PAIRS];
  logic [3:0] desc_valid;
  logic [191:0] desc_data;
  wire [3:0] desc_ready;
  logic [47:0] pause_mask;
  wire [3:0] rd_req_valid;
  wire [3:0] rd_req_link;
  wire [47:0] rd_req_handle;
  wire [7:0] rd_req_fragment;
  logic [1023:0] rd_data;
  logic [7:0] rd_data_valid;
  wire release_valid;
  wire [11:0] release_handle;
  logic release_ready;
  wire [131:0] tx_word[LINKS];
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  els dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tx_clk0         (tx_clk[0]),
    .tx_clk1         (tx_clk[1]),
    .tx_clk2         (tx_clk[2]),
    .tx_clk3         (tx_clk[3]),
    .tx_rst_n0       (tx_rst_n[0]),
    .tx_rst_n1       (tx_rst_n[1]),
    .tx_rst_n2       (tx_rst_n[2]),
    .tx_rst_n3       (tx_rst_n[3]),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .pause_mask      (pause_mask),
    .rd_req_valid    (rd_req_valid),
    .rd_req_link     (rd_req_link),
    .rd_req_handle   (rd_req_handle),
    .rd_req_fragment (rd_req_fragment),
    .rd_data         (rd_data),
    .rd_data_valid   (rd_data_valid),
    .release_valid   (release_valid),
    .release_handle  (release_handle),
    .release_ready   (release_ready),
    .tx_word0        (tx_word[0]),
    .tx_word1        (tx_word[1]),
    .tx_word2        (tx_word[2]),
    .tx_word3        (tx_word[3]),
    .tx_word4        (tx_word[4]),
    .tx_word5        (tx_word[5]),
    .tx_word6        (tx_word[6]),
    .tx_word7        (tx_word[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Settings
  string test_name;
  real core_period;
  real tx_period[PAIRS];
  real tx_phase[PAIRS];
  int seed;
  longint cycle_limit;
  bit settings_ready;
  random_source stimulus;
  random_source noise;

  // Time in core cycles: now counts core_clk edges, and values sampled at
  // edge now belong to cycle now - 1.
  longint now;

  // Cell memory: handle pool and cell records
  cell_record cells[int];
  int current_key[HANDLES];
  int generation_of[HANDLES];
  int pool[$];
  int highest_handle;
  longint pool_empty_cycles;

  // Descriptor sources
  offer port_offer[PORTS];
  offer forced[PORTS][$];
  offer switch_backlog[$];
  int port_wait[PORTS];
  int queued[LINKS][CLASSES];
  int link_queued[LINKS];

  // Stimulus settings
  bit generate_on;
  int fragments_low;
  int fragments_high;
  int multicast_per_mille;
  int fanout_low;
  int fanout_high;
  logic [7:0] link_enable;
  logic [5:0] class_enable;
  logic [7:0] class_links[CLASSES];
  int invalid_per_mille;
  int link_target;
  int class_target;
  int backlog_limit;
  int generated_per_cycle;
  logic [3:0] port_enable;
  bit inject_stray;
  longint stray_at[LINKS];
  bit stray_sent[LINKS];
  bit stall_monitor;
  int config_port;
  logic [3:0] flood_ports;
  int flood_class;
  logic [7:0] flood_links;

  // Queues as the ports show them. The class dimension of the two arrays
  // of queues is 8, not 6, because the simulator loses a push into a queue
  // of an array whose size is not a power of two when the index is computed.
  localparam int CLASS_SLOTS = 8;
  cell_record pending[LINKS][CLASS_SLOTS][PORTS][$];
  int pending_count[LINKS][CLASSES];
  int droppable_count[LINKS];
  cell_record open_cell[LINKS][CLASSES];
  cell_record opened[LINKS][CLASS_SLOTS][$];
  longint pop_last[LINKS][CLASSES];
  longint pop_before[LINKS][CLASSES];
  // Per port, the picks of its cells not yet counted (cycle, accept cycle),
  // the accept cycles of its last descriptors, and the latest accept cycle
  // of a cell whose copies are known to be queued or dropped
  longint port_picks[PORTS][$];
  longint port_pick_accepts[PORTS][$];
  longint port_accepts[PORTS][$];
  longint port_settled[PORTS];
  longint last_request[LINKS];
  longint last_word_cycle[LINKS];
  longint picks[LINKS][CLASSES];
  bit exact_queued[LINKS][CLASSES];
  longint requests_seen;

  // Read responses in flight
  typedef struct {
    int handle;
    int generation;
    int fragment;
    longint start;
    bit last;
  } response_t;
  response_t responses[LINKS][$];

  // Counters as the bench counts them, and what was written to them
  longint counter_events[COUNTERS];
  longint counter_base[COUNTERS];
  longint counter_ref_low[COUNTERS];
  longint counter_ref_high[COUNTERS];
  longint error_accepts[$];

  // Configuration
  register_model registers;
  config_request outstanding[LINKS][$];
  int config_pending;
  logic [13:0] policy_previous[LINKS];
  longint policy_unsure_from[LINKS];
  longint policy_unsure_until[LINKS];
  int limit_low[LINKS][CLASSES];
  longint limit_unsure_until[LINKS][CLASSES];
  round_robin_tracker tracker[LINKS];
  int tracker_failures[LINKS];

  // Pause masks, with their history, and release_ready
  logic [47:0] pause_target;
  logic [47:0] pause_history[64];
  int release_mode;
  int release_low_per_mille;
  bit ready_pattern[$];

  // Release port: a handle offered and not taken, and what the stalls met
  bit release_waiting;
  int release_waiting_handle;
  bit ready_before;
  bit valid_before;
  int stall_length;
  bit stall_met_handle;
  longint stalls_on_handle[2];
  longint handles_into_stall;
  longint handles_at_rise;

  // Resets
  int core_reset_request;
  int core_reset_left;
  longint core_assert_cycle;
  longint core_release_cycle;
  bit core_followup;
  int tx_reset_left[PAIRS];
  bit tx_reset_active[PAIRS];
  bit tx_reset_seen[PAIRS];
  bit tx_window[PAIRS];
  longint tx_assert_cycle[PAIRS];
  longint tx_release_cycle[PAIRS];
  longint tx_settle_cycle[PAIRS];
  bit first_after_tx_reset[LINKS];
  longint tx_resets_done;
  real tx_edge_time[PAIRS];
  int tx_low_edges[PAIRS];
  real tx_flush_time[PAIRS];
  int flush_core_edges[PAIRS];
  longint core_flush_cycle[PAIRS];
  bit core_flush_unsure[PAIRS];
  real core_edge_time;

  // Scan phase
  bit scan_blind;
  int scan_edges[PAIRS];
  bit scan_fell[PAIRS];
  int scan_shown;
  logic [3:0] rx_last_code[LINKS];

  // Receivers
  bit rx_enabled;
  bit rx_abort_due[LINKS];
  real rx_leak_end[LINKS];
  real rx_core_leak_end[LINKS];
  bit rx_hold[LINKS];
  bit rx_reported[LINKS];
  bit rx_clean[LINKS];
  int rx_aborts[LINKS];
  bit frag_active[LINKS];
  int frag_words[LINKS];
  int frag_class[LINKS];
  bit frag_last[LINKS];
  int frag_key[LINKS];
  int frag_index[LINKS];
  int rx_open_key[LINKS][CLASSES];
  int rx_next[LINKS][CLASSES];
  longint rx_data_words[LINKS];
  longint rx_cells[LINKS];
  longint rx_interleaved[LINKS];
  longint rx_replies[LINKS];
  int rx_reply_aborts[LINKS];

  // Rate windows, and the mix taken during them
  bit measuring;
  longint window_cells;
  longint window_copies;
  longint window_fragments;
  longint window_multicast_cells;
  longint window_multicast_copies;
  longint measure_words[LINKS];
  longint measure_cycles[LINKS];
  int measure_min_backlog[LINKS];

  // Statistics
  longint accepted_descriptors;
  longint accepted_copies;
  longint multicast_accepted;
  longint invalid_accepted;
  longint releases;
  longint inferred_drops;
  longint cut_copies;
  longint fanout_seen[9];
  longint stray_words;
  longint lost_descriptors;
  longint paused_open_cells;

  // Reporting

  function automatic void fail(group_t group, string message);
    failures[group]++;
    errors++;
    if (errors <= 40)
      $display("ERROR t=%0.3f ns cycle %0d [%s] %s", $realtime, now, group_name[group], message);
    else if (errors == 41)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void expect_that(group_t group, bit condition, string message);
    checks[group]++;
    if (!condition)
      fail(group, message);
  endfunction

  // Handle pool

  function automatic void reset_pool();
    pool.delete();
    for (int handle = 0; handle < HANDLES; handle++) begin
      pool.push_back(handle);
      current_key[handle] = -1;
    end
  endfunction

  function automatic cell_record allocate();
    int handle;
    cell_record record;
    if (pool.size() == 0)
      return null;
    handle = pool.pop_front();
    generation_of[handle] = (generation_of[handle] + 1) & 16'hFFFF;
    if (generation_of[handle] == STRAY_GENERATION)
      generation_of[handle] = 0;
    record = new(handle, generation_of[handle]);
    current_key[handle] = record.key;
    cells[record.key] = record;
    if (handle > highest_handle)
      highest_handle = handle;
    return record;
  endfunction

  function automatic void withdraw(offer item);
    if (item.record == null)
      return;
    cells.delete(item.record.key);
    current_key[item.record.handle] = -1;
    pool.push_back(item.record.handle);
  endfunction

  // Offers

  function automatic offer data_offer(int class_index, logic [7:0] links, int fragments);
    cell_record record = allocate();
    offer item;
    if (record == null)
      return null;
    item = new();
    record.class_index = class_index;
    record.fragments = fragments;
    record.links = links;
    record.multicast = is_multicast_class(class_index);
    item.word = data_descriptor(class_index, links, record.handle, fragments, 23'(stimulus.next()));
    record.invalid = !descriptor_is_valid(item.word);
    item.record = record;
    item.request = null;
    item.created = now;
    return item;
  endfunction

  function automatic offer config_offer(config_request request);
    offer item = new();
    item.word = config_descriptor(request.opcode, request.reply_link, request.address, request.data);
    item.record = null;
    item.request = request;
    item.created = now;
    return item;
  endfunction

  // Every kind of invalid descriptor: class 6, a unicast class naming no
  // link, two links or all eight, and a multicast class naming none.
  function automatic offer invalid_offer(int kind);
    int fragments = stimulus.range(1, 4);
    int first = stimulus.range(0, 7);
    case (kind)
      0: return data_offer(CLASS_INVALID, 8'(stimulus.next()), fragments);
      1: return data_offer(stimulus.range(0, 3), 8'h00, fragments);
      2: return data_offer(stimulus.range(0, 3), 8'(1 << first) | 8'(1 << ((first + stimulus.range(1, 7)) % 8)), fragments);
      3: return data_offer(stimulus.range(0, 3), 8'hFF, fragments);
      default: return data_offer(stimulus.range(4, 5), 8'h00, fragments);
    endcase
  endfunction

  function automatic bit link_has_room(int link, int class_index);
    return queued[link][class_index] < class_target && link_queued[link] < link_target;
  endfunction

  // A random descriptor at the current mix. With fit set, its links are
  // chosen among those with room below the backlog targets.
  function automatic offer random_offer(bit fit);
    int choices[$];
    int extra[$];
    int classes[$];
    int class_index;
    int fanout;
    int pick;
    int fragments;
    logic [7:0] links;
    bit multicast;
    if (stimulus.chance(invalid_per_mille))
      return invalid_offer(stimulus.range(0, 4));
    fragments = stimulus.range(fragments_low, fragments_high);
    multicast = class_enable[5:4] != 0 && (class_enable[3:0] == 0 || stimulus.chance(multicast_per_mille));
    for (int index = multicast ? 4 : 0; index < (multicast ? 6 : 4); index++)
      if (class_enable[index] && (class_links[index] & link_enable) != 0)
        classes.push_back(index);
    while (classes.size() > 0) begin
      pick = stimulus.range(0, classes.size() - 1);
      class_index = classes[pick];
      classes.delete(pick);
      choices.delete();
      extra.delete();
      for (int link = 0; link < LINKS; link++)
        if (link_enable[link] && class_links[class_index][link]) begin
          if (!fit || link_has_room(link, class_index))
            choices.push_back(link);
          else if (multicast && queued[link][class_index] < class_target + 8 && link_queued[link] < link_target + 8)
            extra.push_back(link);
        end
      if (choices.size() > 0)
        break;
    end
    if (choices.size() == 0)
      return null;
    links = 0;
    if (multicast) begin
      // Links with room come first; a wide cell may run a little over
      // the targets on its other links, so that fanout keeps its spread.
      fanout = stimulus.range(fanout_low, fanout_high);
      if (fanout > choices.size() + extra.size())
        fanout = choices.size() + extra.size();
      for (int count = 0; count < fanout; count++) begin
        if (choices.size() > 0) begin
          pick = stimulus.range(0, choices.size() - 1);
          links[choices[pick]] = 1;
          choices.delete(pick);
        end else begin
          pick = stimulus.range(0, extra.size() - 1);
          links[extra[pick]] = 1;
          extra.delete(pick);
        end
      end
    end else begin
      links[choices[stimulus.range(0, choices.size() - 1)]] = 1;
    end
    return data_offer(class_index, links, fragments);
  endfunction

  function automatic bit has_room(offer item);
    if (item.record == null || item.record.invalid)
      return 1;
    for (int link = 0; link < LINKS; link++)
      if (item.record.links[link] &&
          (queued[link][item.record.class_index] >= class_target || link_queued[link] >= link_target))
        return 0;
    return 1;
  endfunction

  function automatic void note_presented(offer item);
    if (item.record == null || item.record.invalid)
      return;
    for (int link = 0; link < LINKS; link++)
      if (item.record.links[link]) begin
        queued[link][item.record.class_index]++;
        link_queued[link]++;
      end
  endfunction

  function automatic void load_ports();
    int limit;
    int port;
    for (int turn = 0; turn < PORTS; turn++) begin
      port = int'((now + turn) % PORTS);
      if (port_offer[port] != null)
        continue;
      if (forced[port].size() > 0) begin
        port_offer[port] = forced[port].pop_front();
      end else if (flood_ports[port]) begin
        port_offer[port] = data_offer(flood_class, flood_links, 1);
      end else if (generate_on && port_enable[port] && backlog_limit == 0) begin
        port_offer[port] = random_offer(1);
      end else if (generate_on && port_enable[port] && switch_backlog.size() > 0) begin
        // The oldest offer goes first once it has waited long, so that
        // wide multicast cells keep their share, unless the switching
        // stage holds every handle and must keep the links fed.
        limit = backlog_limit < HANDLES && now - switch_backlog[0].created > 64 ? 1 : 256;
        for (int index = 0; index < switch_backlog.size() && index < limit; index++)
          if (has_room(switch_backlog[index])) begin
            port_offer[port] = switch_backlog[index];
            switch_backlog.delete(index);
            break;
          end
      end
      if (port_offer[port] != null) begin
        note_presented(port_offer[port]);
        port_wait[port] = 0;
      end
    end
  endfunction

  function automatic void generate_offers();
    offer item;
    int made = 0;
    while (generate_on && backlog_limit > 0 && switch_backlog.size() < backlog_limit && pool.size() > 0 && made < generated_per_cycle) begin
      item = random_offer(0);
      if (item == null)
        break;
      switch_backlog.push_back(item);
      made++;
    end
  endfunction

  // Queue bookkeeping

  function automatic bit may_drop(int link, int class_index);
    int total = 0;
    int limit = registers.node_limit[link][class_index];
    for (int other = 0; other < CLASSES; other++)
      total += pending_count[link][other];
    if (now <= limit_unsure_until[link][class_index] && limit_low[link][class_index] < limit)
      limit = limit_low[link][class_index];
    return !(pending_count[link][class_index] + 8 < limit &&
             total + 8 < NODES_FOR_CELLS - CLASSES * NODES_PER_QUEUE_RESERVED);
  endfunction

  function automatic void leave_pending(cell_record record, int link);
    int class_index = record.class_index;
    for (int index = 0; index < pending[link][class_index][record.port].size(); index++)
      if (pending[link][class_index][record.port][index] == record) begin
        pending[link][class_index][record.port].delete(index);
        break;
      end
    pending_count[link][class_index]--;
    queued[link][class_index]--;
    link_queued[link]--;
    if (record.droppable[link])
      droppable_count[link]--;
  endfunction

  function automatic void infer_drop(cell_record record, int link, string reason);
    expect_that(G_DROPS, record.droppable[link],
                $sformatf("copy of handle %0d (class %0d) for link %0d was dropped (%s) though its queue was far below its node limit",
                          record.handle, record.class_index, link, reason));
    leave_pending(record, link);
    record.state[link] = COPY_DROPPED;
    counter_events[COUNTER_DROPS + link]++;
    inferred_drops++;
  endfunction

  // Descriptor acceptance

  function automatic void accept_offer(int port, offer item);
    cell_record record;
    accepted_descriptors++;
    port_accepts[port].push_back(now - 1);
    if (item.request != null) begin
      accept_config(item.request, port);
      return;
    end
    record = item.record;
    record.accepted = 1;
    record.accept_cycle = now - 1;
    record.port = port;
    if (record.invalid) begin
      invalid_accepted++;
      counter_events[COUNTER_ERRORS]++;
      error_accepts.push_back(now - 1);
      return;
    end
    if (record.multicast) begin
      multicast_accepted++;
      fanout_seen[$countones(record.links)]++;
    end
    if (measuring) begin
      window_cells++;
      window_copies += $countones(record.links);
      window_fragments += $countones(record.links) * record.fragments;
      if (record.multicast) begin
        window_multicast_cells++;
        window_multicast_copies += $countones(record.links);
      end
    end
    for (int link = 0; link < LINKS; link++)
      if (record.links[link]) begin
        record.state[link] = COPY_PENDING;
        record.droppable[link] = may_drop(link, record.class_index);
        if (record.droppable[link])
          droppable_count[link]++;
        pending[link][record.class_index][port].push_back(record);
        pending_count[link][record.class_index]++;
        accepted_copies++;
      end
  endfunction

  function automatic void current_weights(int link, output int weights[6]);
    weights[0] = 0;
    for (int class_index = 1; class_index < CLASSES; class_index++)
      weights[class_index] = registers.weight(link, class_index);
  endfunction

  function automatic void accept_config(config_request request, int port);
    register_place_t place = register_at(request.address);
    int weights[6];
    int index;
    request.accepted = 1;
    request.accept_cycle = now - 1;
    outstanding[request.reply_link].push_back(request);
    index = counter_index(place);
    if (request.opcode == OP_WRITE) begin
      case (place.kind)
        REG_WEIGHTS0, REG_WEIGHTS1: begin
          registers.write(request.address, request.data);
          current_weights(place.link, weights);
          tracker[place.link].weights_written(weights);
        end
        REG_PAUSE_POLICY: begin
          policy_previous[place.link] = registers.pause_policy[place.link][13:0];
          registers.write(request.address, request.data);
          policy_unsure_from[place.link] = now - 1;
          policy_unsure_until[place.link] = FAR;
        end
        REG_NODE_LIMIT: begin
          limit_low[place.link][place.class_index] = registers.node_limit[place.link][place.class_index];
          registers.write(request.address, request.data);
          if (registers.node_limit[place.link][place.class_index] < limit_low[place.link][place.class_index])
            limit_low[place.link][place.class_index] = registers.node_limit[place.link][place.class_index];
          limit_unsure_until[place.link][place.class_index] = FAR;
          // A descriptor taken shortly before on another port may still be
          // worked through link by link, so its copy can meet the new limit
          for (int other = 0; other < PORTS; other++)
            foreach (pending[place.link][place.class_index][other][entry])
              if (other != port && pending[place.link][place.class_index][other][entry].accept_cycle > now - 1 - QUEUED_SETTLE &&
                  !pending[place.link][place.class_index][other][entry].droppable[place.link] &&
                  may_drop(place.link, place.class_index)) begin
                pending[place.link][place.class_index][other][entry].droppable[place.link] = 1;
                droppable_count[place.link]++;
              end
        end
        REG_CELLS_SENT, REG_DROPS, REG_DESC_ERRORS: begin
          counter_base[index] = request.data;
          counter_ref_low[index] = counter_events[index];
          counter_ref_high[index] = FAR;
          request.counter = index;
        end
        default: ;
      endcase
    end else if (request.opcode == OP_READ) begin
      if (index >= 0) begin
        request.counter = index;
        if (place.kind == REG_DESC_ERRORS) begin
          request.events_at_accept = 0;
          foreach (error_accepts[entry])
            if (error_accepts[entry] <= now - 1 - 16)
              request.events_at_accept++;
        end else begin
          request.events_at_accept = counter_events[index];
        end
      end else begin
        request.exact = 1;
        request.expected = registers.read(request.address);
      end
    end
  endfunction

  function automatic void check_reply(int link, logic [127:0] data);
    config_request request;
    register_place_t place;
    bit error_expected;
    logic [31:0] value = data[31:0];
    longint low;
    longint high;
    int index;
    checks[G_CONFIG]++;
    if (outstanding[link].size() == 0) begin
      fail(G_CONFIG, $sformatf("link %0d sent a reply %h with no configuration cell waiting for one", link, data[42:0]));
      return;
    end
    // A lost reply is reported once, and the next waiting cell that fits
    // this reply is taken, so that one loss does not shift every check.
    for (int index = 1; index < outstanding[link].size(); index++)
      if (data[39:32] == 8'(outstanding[link][index].address) && data[41:40] == 2'(outstanding[link][index].opcode) &&
          (data[39:32] != 8'(outstanding[link][0].address) || data[41:40] != 2'(outstanding[link][0].opcode))) begin
        fail(G_CONFIG, $sformatf("link %0d: no reply for %0d configuration cells (first: opcode %0d address %h)", link, index,
                                 outstanding[link][0].opcode, outstanding[link][0].address));
        repeat (index) begin
          void'(outstanding[link].pop_front());
          config_pending--;
        end
        break;
      end
    request = outstanding[link].pop_front();
    request.replied = 1;
    config_pending--;
    place = register_at(request.address);
    error_expected = request.opcode >= 2;
    if (data[127:43] != 0 || data[42] != error_expected || data[41:40] != 2'(request.opcode) ||
        data[39:32] != 8'(request.address))
      fail(G_CONFIG, $sformatf("reply on link %0d: error %0d opcode %0d address %h, upper bits %0s; expected error %0d opcode %0d address %h",
                               link, data[42], data[41:40], data[39:32], data[127:43] != 0 ? "set" : "zero",
                               error_expected, request.opcode, request.address));
    if (request.opcode == OP_WRITE) begin
      if (value != request.data)
        fail(G_CONFIG, $sformatf("write reply for address %h carries %h, not the write data %h", request.address, value, request.data));
      case (place.kind)
        REG_WEIGHTS0, REG_WEIGHTS1: tracker[place.link].weights_settled();
        REG_PAUSE_POLICY: policy_unsure_until[place.link] = now + 8;
        REG_NODE_LIMIT: limit_unsure_until[place.link][place.class_index] = now + 8;
        REG_CELLS_SENT, REG_DESC_ERRORS: counter_ref_high[request.counter] = counter_events[request.counter];
        // The bench learns of a drop only from its release, so copies that
        // may be dropped and are not yet released may have been counted
        // before the write
        REG_DROPS: counter_ref_high[request.counter] = counter_events[request.counter] + droppable_count[place.link];
        default: ;
      endcase
    end else if (request.opcode == OP_READ) begin
      if (request.exact) begin
        if (value != request.expected)
          fail(G_CONFIG, $sformatf("read of address %h gave %h, expected %h", request.address, value, request.expected));
      end else begin
        index = request.counter;
        low = counter_base[index] + request.events_at_accept - counter_ref_high[index];
        high = counter_base[index] + counter_events[index] - counter_ref_low[index];
        if (place.kind == REG_DROPS)
          high += droppable_count[place.link];
        if (low < 0)
          low = 0;
        // Counters wrap at 32 bits
        if (high < low || (high - low < 64'h1_0000_0000 && longint'(value - 32'(low)) > high - low))
          fail(G_CONFIG, $sformatf("counter at address %h reads %0d, expected %0d to %0d (modulo 2**32)", request.address, value,
                                   low & 64'hFFFF_FFFF, high & 64'hFFFF_FFFF));
        if (place.kind == REG_DROPS)
          checks[G_DROPS]++;
        if (place.kind == REG_DESC_ERRORS)
          checks[G_ERRORS]++;
      end
    end
  endfunction

  // Pick checks

  function automatic void pause_window(int link, int class_index, longint request_cycle,
                                       output bit all_set, output bit any_set);
    bit mask_bit;
    bit state_new;
    bit state_old;
    all_set = 1;
    any_set = 0;
    for (longint sample = request_cycle - PAUSE_WINDOW_FIRST; sample <= request_cycle - PAUSE_WINDOW_LAST; sample++) begin
      mask_bit = sample >= 0 ? pause_history[sample % 64][6 * link + class_index] : 1'b0;
      state_new = (mask_bit & registers.honor(link)[class_index]) | registers.force_mask(link)[class_index];
      state_old = (mask_bit & policy_previous[link][class_index]) | policy_previous[link][8 + class_index];
      if (sample < policy_unsure_from[link]) begin
        all_set &= state_old;
        any_set |= state_old;
      end else if (sample <= policy_unsure_until[link]) begin
        all_set &= state_old & state_new;
        any_set |= state_old | state_new;
      end else begin
        all_set &= state_new;
        any_set |= state_new;
      end
    end
  endfunction

  // A port works through its descriptors in the order taken, and intake
  // has no bound on how long a cell takes, so a cell counts as queued only
  // HEAD_REFILL cycles after a later cell of its port was picked, or after
  // its port took five more descriptors. The port's skid FIFO and holding
  // register hold four, so by then the cell has left the holding register.
  function automatic longint port_settled_accept(int port, longint request_cycle);
    longint limit = request_cycle - HEAD_REFILL;
    while (port_picks[port].size() > 0 && port_picks[port][0] <= limit) begin
      if (port_pick_accepts[port][0] > port_settled[port])
        port_settled[port] = port_pick_accepts[port][0];
      void'(port_picks[port].pop_front());
      void'(port_pick_accepts[port].pop_front());
    end
    while (port_accepts[port].size() > 5 && port_accepts[port][5] <= limit) begin
      if (port_accepts[port][0] > port_settled[port])
        port_settled[port] = port_accepts[port][0];
      void'(port_accepts[port].pop_front());
    end
    return port_settled[port];
  endfunction

  // A queue under an exact watch counts from its first settled cell, with
  // no allowance for a late head-cache refill.
  function automatic bit surely_queued(int link, int class_index, longint request_cycle);
    int count = 0;
    int needed = exact_queued[link][class_index] ? 1 : 3;
    cell_record record;
    longint settled;
    if (!exact_queued[link][class_index] && pop_before[link][class_index] > request_cycle - HEAD_REFILL)
      return 0;
    for (int port = 0; port < PORTS; port++) begin
      settled = port_settled_accept(port, request_cycle);
      for (int index = 0; index < pending[link][class_index][port].size(); index++) begin
        record = pending[link][class_index][port][index];
        if (record.accept_cycle > request_cycle - QUEUED_SETTLE)
          break;
        if (!exact_queued[link][class_index] && record.accept_cycle >= settled)
          break;
        if (!record.droppable[link])
          count++;
        if (count >= needed)
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_pick(int link, int class_index, longint request_cycle);
    logic [5:0] sure;
    logic [5:0] possible;
    bit paused_all;
    bit paused_any;
    bit paused_picked = 0;
    bit has_open;
    int weights[6];
    for (int other = 0; other < CLASSES; other++) begin
      pause_window(link, other, request_cycle, paused_all, paused_any);
      if (other == class_index)
        paused_picked = paused_all;
      has_open = open_cell[link][other] != null;
      sure[other] = !paused_any && (has_open || surely_queued(link, other, request_cycle));
      possible[other] = !paused_all && (has_open || pending_count[link][other] > 0);
    end
    picks[link][class_index]++;
    checks[G_PAUSE]++;
    if (paused_picked)
      fail(G_PAUSE, $sformatf("link %0d picked class %0d, which has been paused since cycle %0d", link, class_index,
                              request_cycle - PAUSE_WINDOW_FIRST));
    if (class_index != 0) begin
      checks[G_PRIORITY]++;
      if (sure[0])
        fail(G_PRIORITY, $sformatf("link %0d picked class %0d while class 0 had a cell and was not paused", link, class_index));
      if (tracker[link].observe(class_index, sure, possible)) begin
        checks[G_ROUND_ROBIN]++;
      end else begin
        tracker_failures[link]++;
        fail(G_ROUND_ROBIN, $sformatf("link %0d picked class %0d (sure %b, possible %b), which no round-robin state allows",
                                      link, class_index, sure, possible));
        current_weights(link, weights);
        tracker[link].start(weights);
      end
    end
  endfunction

  // Read requests

  function automatic void schedule_response(int link, int handle, int generation, int fragment, bit last);
    response_t response;
    response.handle = handle;
    response.generation = generation;
    response.fragment = fragment;
    response.last = last;
    response.start = now + 3;
    if (responses[link].size() > 0 && responses[link][responses[link].size() - 1].start + 4 > response.start)
      response.start = responses[link][responses[link].size() - 1].start + 4;
    responses[link].push_back(response);
    last_word_cycle[link] = response.start + 3;
  endfunction

  function automatic bit pair_in_tx_window(int link);
    return tx_window[link / 2];
  endfunction

  function automatic void take_request(int link, int handle, int fragment);
    longint request_cycle = now - 1;
    int key = current_key[handle];
    int class_index;
    cell_record record;
    cell_record skipped;
    bit found;
    requests_seen++;
    checks[G_PORTS]++;
    if (request_cycle - last_request[link] < 4)
      fail(G_PORTS, $sformatf("link %0d made read requests in cycles %0d and %0d", link, last_request[link], request_cycle));
    if (first_after_tx_reset[link]) begin
      first_after_tx_reset[link] = 0;
      expect_that(G_RESET, request_cycle >= last_word_cycle[link] + 3,
                  $sformatf("link %0d picked again in cycle %0d, before its reads from before the SerDes reset had returned (last word in cycle %0d)",
                            link, request_cycle, last_word_cycle[link]));
    end
    last_request[link] = request_cycle;
    if (key < 0 || !cells.exists(key)) begin
      fail(G_DATA, $sformatf("link %0d read handle %0d fragment %0d, which is not in use", link, handle, fragment));
      schedule_response(link, handle, generation_of[handle], fragment, 0);
      return;
    end
    record = cells[key];
    class_index = record.class_index;
    schedule_response(link, handle, record.generation, fragment, fragment == record.fragments - 1);
    if (!record.accepted || record.invalid || !record.links[link]) begin
      fail(G_MULTICAST, $sformatf("link %0d read handle %0d, whose descriptor names links %b%0s", link, handle, record.links,
                                  record.invalid ? " and is invalid" : record.accepted ? "" : " and was not taken"));
      return;
    end
    if (fragment >= record.fragments) begin
      fail(G_FRAGMENTS, $sformatf("link %0d read fragment %0d of handle %0d, which has %0d", link, fragment, handle, record.fragments));
      return;
    end
    if (pair_in_tx_window(link) && request_cycle > tx_assert_cycle[link / 2] + TX_RESET_REACH)
      fail(G_RESET, $sformatf("link %0d read handle %0d while its SerDes reset was asserted", link, handle));
    case (record.state[link])
      COPY_PENDING: begin
        checks[G_ORDER]++;
        if (fragment != 0)
          fail(G_FRAGMENTS, $sformatf("link %0d opened handle %0d at fragment %0d", link, handle, fragment));
        if (open_cell[link][class_index] != null)
          fail(G_FRAGMENTS, $sformatf("link %0d opened handle %0d in class %0d while handle %0d was still open", link, handle,
                                      class_index, open_cell[link][class_index].handle));
        found = 0;
        foreach (pending[link][class_index][record.port][index])
          if (pending[link][class_index][record.port][index] == record)
            found = 1;
        // Copies that this one overtook in its port's order were dropped
        while (found && pending[link][class_index][record.port][0] != record) begin
          skipped = pending[link][class_index][record.port][0];
          infer_drop(skipped, link, $sformatf("overtaken by handle %0d", handle));
        end
        check_pick(link, class_index, request_cycle);
        port_picks[record.port].push_back(request_cycle);
        port_pick_accepts[record.port].push_back(record.accept_cycle);
        leave_pending(record, link);
        record.state[link] = COPY_OPEN;
        open_cell[link][class_index] = record;
        opened[link][class_index].push_back(record);
        pop_before[link][class_index] = pop_last[link][class_index];
        pop_last[link][class_index] = request_cycle;
        if (pair_in_tx_window(link)) begin
          record.cut_allowed[link] = 1;
          record.cut_after_aborts[link] = rx_aborts[link];
        end
      end
      COPY_OPEN: begin
        if (open_cell[link][class_index] != record || fragment != record.next_fragment[link])
          fail(G_FRAGMENTS, $sformatf("link %0d read fragment %0d of handle %0d, expected fragment %0d", link, fragment, handle,
                                      record.next_fragment[link]));
        check_pick(link, class_index, request_cycle);
      end
      default: begin
        fail(G_FRAGMENTS, $sformatf("link %0d read fragment %0d of handle %0d, whose copy is %s", link, fragment, handle,
                                    record.state[link].name()));
        return;
      end
    endcase
    record.next_fragment[link] = fragment + 1;
    record.last_word[link] = last_word_cycle[link];
    if (fragment == record.fragments - 1) begin
      record.state[link] = COPY_READ;
      open_cell[link][class_index] = null;
      counter_events[COUNTER_CELLS + link * CLASSES + class_index]++;
    end
  endfunction

  // Handle release

  function automatic void take_release(int handle);
    int key = current_key[handle];
    cell_record record;
    bit early = 0;
    checks[G_RELEASE]++;
    if (key < 0 || !cells.exists(key)) begin
      fail(G_RELEASE, $sformatf("handle %0d released, but it is not in use (released twice, or never taken)", handle));
      return;
    end
    record = cells[key];
    if (!record.accepted)
      fail(G_RELEASE, $sformatf("handle %0d released before its descriptor was taken", handle));
    for (int link = 0; link < LINKS; link++) begin
      if (!record.links[link] || record.invalid)
        continue;
      case (record.state[link])
        COPY_PENDING: begin
          if (record.droppable[link])
            infer_drop(record, link, "released unread");
          else
            fail(G_RELEASE, $sformatf("handle %0d released while its copy for link %0d was still queued", handle, link));
        end
        COPY_OPEN: begin
          if (record.cut_allowed[link]) begin
            record.state[link] = COPY_CUT;
            open_cell[link][record.class_index] = null;
            cut_copies++;
          end else begin
            fail(G_RELEASE, $sformatf("handle %0d released while link %0d had read only %0d of its %0d fragments", handle, link,
                                      record.next_fragment[link], record.fragments));
          end
        end
        COPY_READ, COPY_DONE: begin
          if (now - 1 <= record.last_word[link] && !record.cut_allowed[link])
            early = 1;
        end
        default: ;
      endcase
    end
    if (early)
      fail(G_RELEASE, $sformatf("handle %0d released before the last word of every copy had been read", handle));
    record.released = 1;
    current_key[handle] = -1;
    pool.push_back(handle);
    releases++;
  endfunction

  // SerDes resets seen from the core side

  function automatic void follow_tx_resets();
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (tx_reset_active[pair] && !tx_reset_seen[pair]) begin
        tx_reset_seen[pair] = 1;
        tx_window[pair] = 1;
        tx_assert_cycle[pair] = now;
        tx_settle_cycle[pair] = FAR;
        tx_resets_done++;
        for (int link = 2 * pair; link < 2 * pair + 2; link++)
          for (int class_index = 0; class_index < CLASSES; class_index++)
            foreach (opened[link][class_index][index])
              if (!opened[link][class_index][index].received[link]) begin
                opened[link][class_index][index].cut_allowed[link] = 1;
                opened[link][class_index][index].cut_after_aborts[link] = rx_aborts[link];
              end
      end
      if (!tx_reset_active[pair] && tx_reset_seen[pair]) begin
        tx_reset_seen[pair] = 0;
        tx_release_cycle[pair] = now;
        tx_settle_cycle[pair] = (now > tx_assert_cycle[pair] + TX_RESET_REACH ? now : tx_assert_cycle[pair] + TX_RESET_REACH) + 1;
      end
      if (tx_window[pair] && now >= tx_settle_cycle[pair]) begin
        tx_window[pair] = 0;
        for (int link = 2 * pair; link < 2 * pair + 2; link++) begin
          first_after_tx_reset[link] = 1;
          for (int class_index = 0; class_index < CLASSES; class_index++)
            if (open_cell[link][class_index] != null) begin
              open_cell[link][class_index].state[link] = COPY_CUT;
              open_cell[link][class_index] = null;
              cut_copies++;
            end
        end
      end
    end
  endfunction

  // Core cycle in which the core side of each pair enters a SerDes reset
  function automatic void follow_flush_start();
    for (int pair = 0; pair < PAIRS; pair++)
      if (flush_core_edges[pair] < 2 && $realtime >= tx_flush_time[pair]) begin
        if ($realtime - tx_flush_time[pair] < FLUSH_GUARD_NS)
          core_flush_unsure[pair] = 1;
        if ($realtime > tx_flush_time[pair]) begin
          flush_core_edges[pair]++;
          if (flush_core_edges[pair] == 2)
            core_flush_cycle[pair] = now;
        end
      end
    core_edge_time = $realtime;
  endfunction

  // Core reset: the cell memory and the switching stage start again with it

  function automatic void restart_model();
    int weights[6];
    cells.delete();
    reset_pool();
    switch_backlog.delete();
    for (int port = 0; port < PORTS; port++) begin
      port_offer[port] = null;
      forced[port].delete();
      port_wait[port] = 0;
    end
    for (int link = 0; link < LINKS; link++) begin
      link_queued[link] = 0;
      droppable_count[link] = 0;
      first_after_tx_reset[link] = 0;
      outstanding[link].delete();
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        queued[link][class_index] = 0;
        pending_count[link][class_index] = 0;
        open_cell[link][class_index] = null;
        opened[link][class_index].delete();
        pop_last[link][class_index] = -FAR;
        pop_before[link][class_index] = -FAR;
        limit_low[link][class_index] = NODE_LIMIT_RESET;
        limit_unsure_until[link][class_index] = -1;
        for (int port = 0; port < PORTS; port++)
          pending[link][class_index][port].delete();
      end
    end
    config_pending = 0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_events[index] = 0;
      counter_base[index] = 0;
      counter_ref_low[index] = 0;
      counter_ref_high[index] = 0;
    end
    error_accepts.delete();
    registers.reset();
    for (int link = 0; link < LINKS; link++) begin
      policy_previous[link] = registers.pause_policy[link][13:0];
      policy_unsure_from[link] = -FAR;
      policy_unsure_until[link] = -FAR;
      current_weights(link, weights);
      tracker[link].start(weights);
    end
    for (int pair = 0; pair < PAIRS; pair++)
      tx_window[pair] = 0;
  endfunction

  function automatic void start_core_reset(int length);
    scan_blind = 0;
    core_reset_left = length;
    core_assert_cycle = now;
    core_release_cycle = now + length;
    restart_model();
    for (int link = 0; link < LINKS; link++) begin
      rx_abort_due[link] = 1;
      rx_leak_end[link] = $realtime + CORE_RESET_LEAK * tx_period[link / 2];
      rx_core_leak_end[link] = rx_leak_end[link];
      rx_reported[link] = 0;
    end
  endfunction

  // Accesses in the first cycle after a core reset ends
  function automatic void first_cycle_accesses();
    offer item;
    config_request request;
    item = data_offer(2, 8'h04, 3);
    if (item != null)
      port_offer[0] = item;
    request = new(OP_READ, 3, 8'h80, 0);
    config_pending++;
    port_offer[1] = config_offer(request);
    item = data_offer(4, 8'hA5, 2);
    if (item != null)
      port_offer[2] = item;
    item = invalid_offer(1);
    if (item != null)
      port_offer[3] = item;
    for (int port = 0; port < PORTS; port++)
      if (port_offer[port] != null)
        note_presented(port_offer[port]);
  endfunction

  function automatic int first_link(logic [7:0] links);
    for (int link = 0; link < LINKS; link++)
      if (links[link])
        return link;
    return 0;
  endfunction

  function automatic int taken_for(int link);
    int total = 0;
    for (int class_index = 0; class_index < CLASSES; class_index++)
      total += pending_count[link][class_index];
    return total;
  endfunction

  // Core side, every cycle

  function automatic void sample_ports();
    longint cycle = now - 1;
    longint reset_last = core_release_cycle + 1 > core_assert_cycle + RESET_STRETCH ? core_release_cycle + 1 :
                         core_assert_cycle + RESET_STRETCH;
    bit ignore = scan_blind || (cycle >= core_assert_cycle && cycle < core_assert_cycle + RESET_REACH);
    bit quiet = cycle >= core_assert_cycle + RESET_REACH && cycle <= reset_last;
    bit lost = scan_blind || (cycle >= core_assert_cycle && cycle <= core_assert_cycle + RESET_LOSES);
    int ready_by = core_release_cycle - core_assert_cycle == 1 ? 10 : 12;
    longint first_request = core_release_cycle + 1 + RESET_FIRST_REQUEST;
    int link;
    if (cycle > reset_last + 4 && !ignore) begin
      checks[G_UNKNOWN]++;
      if ($isunknown({desc_ready, rd_req_valid, release_valid}) ||
          (release_valid && $isunknown(release_handle)))
        fail(G_UNKNOWN, "an output of the core side is unknown after reset");
      for (int pair = 0; pair < PAIRS; pair++)
        if (rd_req_valid[pair] && $isunknown({rd_req_link[pair], rd_req_handle[12 * pair +: 12], rd_req_fragment[2 * pair +: 2]}))
          fail(G_UNKNOWN, $sformatf("read request of pair %0d has unknown bits", pair));
    end

    if (cycle >= core_assert_cycle + RESET_READY_LOW && cycle <= reset_last) begin
      checks[G_RESET]++;
      if (desc_ready != 0)
        fail(G_RESET, $sformatf("desc_ready is %b in cycle %0d; core_rst_n was low from cycle %0d to %0d", desc_ready, cycle,
                                core_assert_cycle, core_release_cycle - 1));
    end
    if (cycle == core_release_cycle + ready_by) begin
      checks[G_RESET]++;
      if (desc_ready != 4'hF)
        fail(G_RESET, $sformatf("desc_ready is %b in cycle %0d, %0d cycles after core_rst_n rose", desc_ready, cycle, ready_by));
    end
    if (quiet) begin
      checks[G_RESET]++;
      if (release_valid)
        fail(G_RESET, "release_valid is high while the core domain is in reset");
    end
    if (cycle >= core_assert_cycle + RESET_REACH && cycle < first_request && !ignore) begin
      checks[G_RESET]++;
      if (rd_req_valid != 0)
        fail(G_RESET, $sformatf("read request in cycle %0d; core_rst_n was first sampled high at edge %0d, so none may come before cycle %0d",
                                cycle, core_release_cycle + 1, first_request));
    end

    // Descriptor handshakes. A descriptor taken just as a core reset begins
    // is lost with the queued cells, and the cell memory takes its handle
    // back; every other handshake is a transfer that the design must honour.
    for (int port = 0; port < PORTS; port++)
      if (port_offer[port] != null) begin
        if (desc_ready[port]) begin
          if (lost) begin
            withdraw(port_offer[port]);
            if (port_offer[port].request != null)
              config_pending--;
            lost_descriptors++;
          end else begin
            accept_offer(port, port_offer[port]);
          end
          port_offer[port] = null;
        end else begin
          port_wait[port]++;
          if (stall_monitor && port_wait[port] == 48 && config_pending == 0)
            fail(G_PORTS, $sformatf("descriptor port %0d has waited 48 cycles with release_ready high (class %0d for links %b, %0d cells taken for the first of them and not yet opened)",
                                    port, port_offer[port].word[47:45], port_offer[port].word[44:37],
                                    taken_for(first_link(port_offer[port].word[44:37]))));
        end
      end

    // Read requests
    for (int pair = 0; pair < PAIRS; pair++)
      if (rd_req_valid[pair]) begin
        link = 2 * pair + int'(rd_req_link[pair]);
        if (ignore || quiet || (cycle > reset_last && cycle <= reset_last + 16)) begin
          // Answered like any read, so that stale data reaches the design
          schedule_response(link, int'(rd_req_handle[12 * pair +: 12]), generation_of[rd_req_handle[12 * pair +: 12]],
                            int'(rd_req_fragment[2 * pair +: 2]), 0);
          last_request[link] = cycle;
        end else begin
          take_request(link, int'(rd_req_handle[12 * pair +: 12]), int'(rd_req_fragment[2 * pair +: 2]));
        end
      end

    // Handle release. The cell memory takes a handle only in a cycle with
    // release_valid and release_ready both high, and a handle it did not
    // take must still be offered in the next cycle.
    if (release_waiting && !ignore && !quiet) begin
      checks[G_RELEASE]++;
      if (!release_valid || release_handle !== 12'(release_waiting_handle))
        fail(G_RELEASE, $sformatf("handle %0d was not taken in cycle %0d, but in cycle %0d release_valid is %b with handle %0d",
                                  release_waiting_handle, cycle - 1, cycle, release_valid, release_handle));
    end
    release_waiting = release_valid && !release_ready && !ignore && !quiet;
    release_waiting_handle = int'(release_handle);
    if (release_valid && release_ready && !ignore && !quiet)
      take_release(int'(release_handle));
    follow_stalls();
  endfunction

  // Stalls of release_ready, by what they met at the port
  function automatic void follow_stalls();
    if (ready_before && !release_ready) begin
      stall_length = 1;
      stall_met_handle = release_valid;
    end else if (!release_ready) begin
      stall_length++;
    end
    if (!release_ready && release_valid && !valid_before)
      handles_into_stall++;
    if (!ready_before && release_ready) begin
      if (stall_met_handle)
        stalls_on_handle[stall_length > 1]++;
      if (release_valid)
        handles_at_rise++;
    end
    ready_before = release_ready;
    valid_before = release_valid;
  endfunction

  function automatic void stray_word(int link);
    rd_data_valid[link] <= 1'b1;
    rd_data[128 * link +: 128] <= cell_word(noise.range(0, HANDLES - 1), STRAY_GENERATION, noise.range(0, 3), noise.range(0, 3));
    stray_words++;
  endfunction

  function automatic void drive_responses();
    response_t response;
    int word;
    bit idle;
    cell_record record;
    for (int link = 0; link < LINKS; link++) begin
      if (responses[link].size() > 0 && responses[link][0].start <= now) begin
        response = responses[link][0];
        word = int'(now - response.start);
        rd_data_valid[link] <= 1'b1;
        rd_data[128 * link +: 128] <= cell_word(response.handle, response.generation, response.fragment, word);
        if (word == 3) begin
          void'(responses[link].pop_front());
          if (response.last && cells.exists(cell_key(response.handle, response.generation))) begin
            record = cells[cell_key(response.handle, response.generation)];
            if (record.state[link] == COPY_READ)
              record.state[link] = COPY_DONE;
          end
        end
      end else begin
        // Stray words only while the link surely has no read outstanding
        idle = now - last_request[link] > 24 && now - last_word_cycle[link] > 4;
        for (int class_index = 0; class_index < CLASSES; class_index++)
          if (pending_count[link][class_index] > 0 || open_cell[link][class_index] != null || queued[link][class_index] > 0)
            idle = 0;
        if (now == stray_at[link]) begin
          stray_word(link);
          stray_sent[link] = 1;
        end else if (inject_stray && idle && noise.chance(100)) begin
          stray_word(link);
        end else begin
          rd_data_valid[link] <= 1'b0;
          rd_data[128 * link +: 128] <= {4{32'(noise.next())}};
        end
      end
    end
  endfunction

  function automatic void drive_ports();
    bit ready;
    for (int port = 0; port < PORTS; port++) begin
      desc_valid[port] <= port_offer[port] != null;
      desc_data[48 * port +: 48] <= port_offer[port] != null ? port_offer[port].word : 48'(noise.next()) << 16;
    end
    pause_mask <= pause_target;
    pause_history[now % 64] = pause_target;
    case (release_mode)
      0: ready = 1;
      1: ready = !noise.chance(release_low_per_mille);
      3: ready = ready_pattern.size() > 0 ? ready_pattern.pop_front() : 1'b1;
      default: ready = 0;
    endcase
    release_ready <= ready;
  endfunction

  function automatic void track_backlog();
    int backlog;
    if (!measuring)
      return;
    for (int link = 0; link < LINKS; link++) begin
      backlog = 0;
      for (int class_index = 0; class_index < CLASSES; class_index++)
        backlog += pending_count[link][class_index] + (open_cell[link][class_index] != null ? 1 : 0);
      if (backlog < measure_min_backlog[link])
        measure_min_backlog[link] = backlog;
    end
  endfunction

  always @(posedge core_clk) begin
    now++;
    follow_flush_start();
    sample_ports();
    follow_tx_resets();

    if (core_reset_request > 0) begin
      start_core_reset(core_reset_request);
      core_reset_request = 0;
    end
    if (core_reset_left > 0) begin
      core_rst_n <= 1'b0;
      core_reset_left--;
    end else begin
      core_rst_n <= 1'b1;
    end

    if (now == core_release_cycle && core_followup) begin
      core_followup = 0;
      first_cycle_accesses();
    end
    if (now >= core_release_cycle) begin
      generate_offers();
      load_ports();
    end
    if (pool.size() == 0)
      pool_empty_cycles++;
    drive_ports();
    drive_responses();
    track_backlog();
  end

  // Receivers

  function automatic void check_cell_word(int link, int key, int class_index, int fragment, bit last);
    cell_record record;
    if (!cells.exists(key)) begin
      fail(G_DATA, $sformatf("link %0d sent a word of handle %0d generation %0d, which is no cell in use (stale data)", link,
                             key & 12'hFFF, key >> 12));
      return;
    end
    record = cells[key];
    if (!record.links[link] || record.invalid)
      fail(G_MULTICAST, $sformatf("handle %0d reached link %0d, which its descriptor does not name (links %b)", record.handle, link,
                                  record.links));
    if (record.class_index != class_index)
      fail(G_DATA, $sformatf("link %0d sent handle %0d under class %0d, its class is %0d", link, record.handle, class_index,
                             record.class_index));
    if (last != (fragment == record.fragments - 1))
      fail(G_FRAGMENTS, $sformatf("link %0d marked fragment %0d of handle %0d (%0d fragments) as %0s", link, fragment, record.handle,
                                  record.fragments, last ? "last" : "not last"));
    if (record.cut_allowed[link] && rx_aborts[link] > record.cut_after_aborts[link])
      fail(G_RESET, $sformatf("link %0d sent handle %0d, which a SerDes reset cut, after its abort word", link, record.handle));
  endfunction

  function automatic void start_fragment(int link, logic [3:0] code, logic [127:0] data, bit lenient);
    int class_index = code >= CODE_LAST ? int'(code - CODE_LAST) : int'(code - CODE_FIRST);
    bit last = code >= CODE_LAST;
    int handle;
    int generation;
    int fragment;
    int word;
    int key;
    bit intact;
    checks[G_FRAGMENTS]++;
    if (frag_active[link])
      fail(G_FRAGMENTS, $sformatf("link %0d: a fragment of class %0d ended after %0d words", link, frag_class[link], frag_words[link]));
    intact = decode_word(data, handle, generation, fragment, word);
    key = cell_key(handle, generation);
    checks[G_DATA]++;
    if (!intact || word != 0)
      fail(G_DATA, $sformatf("link %0d: first word of a fragment differs from the cell memory's (handle %0d fragment %0d word %0d)",
                             link, handle, fragment, word));
    else if (generation == STRAY_GENERATION)
      fail(G_DATA, $sformatf("link %0d sent a word that no read request asked for", link));
    frag_active[link] = 1;
    frag_words[link] = 1;
    frag_class[link] = class_index;
    frag_last[link] = last;
    frag_key[link] = key;
    frag_index[link] = fragment;
    for (int other = 0; other < CLASSES; other++)
      if (other != class_index && rx_open_key[link][other] >= 0) begin
        rx_interleaved[link]++;
        break;
      end
    if (rx_open_key[link][class_index] >= 0) begin
      if (rx_open_key[link][class_index] != key)
        fail(G_FRAGMENTS, $sformatf("link %0d: handle %0d starts in class %0d while handle %0d of that class is open", link, handle,
                                    class_index, rx_open_key[link][class_index] & 12'hFFF));
      else if (rx_next[link][class_index] != fragment)
        fail(G_FRAGMENTS, $sformatf("link %0d: fragment %0d of handle %0d follows fragment %0d", link, fragment, handle,
                                    rx_next[link][class_index] - 1));
    end else begin
      if (fragment != 0)
        fail(G_FRAGMENTS, $sformatf("link %0d: handle %0d starts at fragment %0d", link, handle, fragment));
      if (!lenient) begin
        checks[G_ORDER]++;
        while (opened[link][class_index].size() > 0 && opened[link][class_index][0].key != key &&
               opened[link][class_index][0].cut_allowed[link])
          void'(opened[link][class_index].pop_front());
        if (opened[link][class_index].size() == 0 || opened[link][class_index][0].key != key)
          fail(G_ORDER, $sformatf("link %0d: handle %0d is not the next cell of class %0d that the link read", link, handle, class_index));
      end
    end
    rx_open_key[link][class_index] = key;
    if (!lenient)
      check_cell_word(link, key, class_index, fragment, last);
  endfunction

  function automatic void continue_fragment(int link, logic [127:0] data, bit lenient);
    int handle;
    int generation;
    int fragment;
    int word;
    bit intact;
    int class_index;
    cell_record record;
    if (!frag_active[link]) begin
      fail(G_FRAGMENTS, $sformatf("link %0d sent a continuation word outside a fragment", link));
      return;
    end
    intact = decode_word(data, handle, generation, fragment, word);
    checks[G_DATA]++;
    if (!intact || cell_key(handle, generation) != frag_key[link] || fragment != frag_index[link] || word != frag_words[link])
      fail(G_DATA, $sformatf("link %0d: word %0d of fragment %0d of handle %0d differs from the cell memory's", link,
                             frag_words[link], frag_index[link], frag_key[link] & 12'hFFF));
    frag_words[link]++;
    if (frag_words[link] < FRAGMENT_WORDS)
      return;
    frag_active[link] = 0;
    class_index = frag_class[link];
    if (!frag_last[link]) begin
      rx_next[link][class_index] = frag_index[link] + 1;
      return;
    end
    rx_open_key[link][class_index] = -1;
    rx_cells[link]++;
    if (lenient || !cells.exists(frag_key[link]))
      return;
    record = cells[frag_key[link]];
    checks[G_COMPLETE]++;
    if (record.received[link])
      fail(G_COMPLETE, $sformatf("link %0d sent handle %0d twice", link, record.handle));
    record.received[link] = 1;
    if (opened[link][class_index].size() > 0 && opened[link][class_index][0] == record)
      void'(opened[link][class_index].pop_front());
  endfunction

  function automatic void receive(int link, logic [131:0] word);
    logic [3:0] code = word[131:128];
    logic [127:0] data = word[127:0];
    bit lenient;
    if (scan_en) begin
      checks[G_SCAN]++;
      if (word !== 132'd0)
        fail(G_SCAN, $sformatf("link %0d sent code %h%0s at tx edge %0d after scan_en rose; every word must be idle while scan_en is high",
                               link, code, data != 0 ? " with data" : "", scan_edges[link / 2]));
    end
    if (!rx_enabled)
      return;
    rx_last_code[link] = code;
    if ($isunknown(word)) begin
      fail(G_UNKNOWN, $sformatf("tx_word%0d has unknown bits", link));
      return;
    end
    if (measuring) begin
      measure_cycles[link]++;
      if (code >= CODE_NEXT && code < CODE_REPLY)
        measure_words[link]++;
    end
    lenient = rx_abort_due[link] && $realtime <= rx_leak_end[link];
    if (code == CODE_IDLE) begin
      if (data != 0)
        fail(G_DATA, $sformatf("link %0d sent an idle word with data", link));
      return;
    end
    if (code == CODE_ABORT) begin
      checks[G_RESET]++;
      if (data != 0)
        fail(G_RESET, $sformatf("link %0d sent an abort word with data", link));
      if (!rx_abort_due[link] && !rx_clean[link])
        fail(G_RESET, $sformatf("link %0d sent an abort word with no reset before it", link));
      else if (rx_hold[link])
        fail(G_RESET, $sformatf("link %0d sent its abort word while its SerDes reset was still asserted", link));
      rx_abort_due[link] = 0;
      rx_clean[link] = 1;
      rx_aborts[link]++;
      frag_active[link] = 0;
      for (int class_index = 0; class_index < CLASSES; class_index++)
        rx_open_key[link][class_index] = -1;
      return;
    end
    rx_clean[link] = 0;
    if (rx_abort_due[link] && !lenient) begin
      if (!rx_reported[link])
        fail(G_RESET, $sformatf("link %0d sent code %h after a reset, before its abort word", link, code));
      rx_reported[link] = 1;
    end
    if (code == CODE_REPLY) begin
      if (frag_active[link])
        fail(G_FRAGMENTS, $sformatf("link %0d sent a configuration reply inside a fragment", link));
      frag_active[link] = 0;
      rx_replies[link]++;
      rx_reply_aborts[link] = rx_aborts[link];
      // A reply that leaves as a SerDes reset begins is still owed to its
      // cell, so only a core reset's leak lets one pass unchecked
      if (!lenient || $realtime > rx_core_leak_end[link])
        check_reply(link, data);
      return;
    end
    rx_data_words[link]++;
    if (code == CODE_NEXT)
      continue_fragment(link, data, lenient);
    else
      start_fragment(link, code, data, lenient);
  endfunction

  // Clocks, SerDes resets and receivers
  initial begin
    core_clk = 0;
    wait (settings_ready);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : serdes
    initial begin
      longint edges;
      real next_edge;
      tx_clk[pair] = 0;
      edges = 0;
      wait (settings_ready);
      forever begin
        edges++;
        next_edge = tx_phase[pair] + edges * tx_period[pair] / 2.0;
        #(next_edge - $realtime);
        tx_clk[pair] = ~tx_clk[pair];
      end
    end

    always @(posedge tx_clk[pair]) begin
      if (scan_en)
        scan_edges[pair]++;
      if (scan_fell[pair]) begin
        scan_fell[pair] = 0;
        scan_shown += (tx_word[2 * pair] != 0) + (tx_word[2 * pair + 1] != 0);
      end
      receive(2 * pair, tx_word[2 * pair]);
      receive(2 * pair + 1, tx_word[2 * pair + 1]);
      tx_edge_time[pair] = $realtime;
      if (!tx_rst_n[pair]) begin
        tx_low_edges[pair]++;
        if (tx_low_edges[pair] == 3) begin
          tx_flush_time[pair] = $realtime;
          flush_core_edges[pair] = 0;
          core_flush_unsure[pair] = $realtime - core_edge_time < FLUSH_GUARD_NS;
        end
      end else begin
        tx_low_edges[pair] = 0;
      end
      if (tx_reset_left[pair] > 0) begin
        if (tx_rst_n[pair]) begin
          tx_reset_active[pair] = 1;
          for (int link = 2 * pair; link < 2 * pair + 2; link++) begin
            rx_abort_due[link] = 1;
            rx_hold[link] = 1;
            rx_reported[link] = 0;
            rx_leak_end[link] = $realtime + TX_RESET_LEAK * tx_period[pair];
          end
        end
        tx_rst_n[pair] <= 1'b0;
        tx_reset_left[pair]--;
      end else if (!tx_rst_n[pair]) begin
        tx_rst_n[pair] <= 1'b1;
        tx_reset_active[pair] = 0;
        for (int link = 2 * pair; link < 2 * pair + 2; link++)
          rx_hold[link] = 0;
      end
    end
  end

  // Set-up. Every variable is given its value here, because gate-level
  // runs start the bench's variables at random.
  initial begin
    real ppm[PAIRS];
    int weights[6];
    group_name[G_DATA] = "data words";
    group_name[G_ORDER] = "cell order";
    group_name[G_FRAGMENTS] = "fragments";
    group_name[G_PRIORITY] = "strict priority";
    group_name[G_ROUND_ROBIN] = "round robin";
    group_name[G_PAUSE] = "pause";
    group_name[G_MULTICAST] = "multicast";
    group_name[G_DROPS] = "drops";
    group_name[G_ERRORS] = "descriptor errors";
    group_name[G_RELEASE] = "handle release";
    group_name[G_RESET] = "resets";
    group_name[G_CONFIG] = "configuration";
    group_name[G_PORTS] = "port protocol";
    group_name[G_UNKNOWN] = "unknown outputs";
    group_name[G_COMPLETE] = "completion";
    group_name[G_SCAN] = "scan words";
    for (int group = 0; group < GROUPS; group++) begin
      checks[group] = 0;
      failures[group] = 0;
    end
    errors = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 40000;
    // SerDes clocks: 830.08 MHz, with pairs 0 and 3 at the two ends of the
    // 100 ppm tolerance, so that every run covers both
    ppm[0] = 100.0;
    ppm[1] = -70.0;
    ppm[2] = 40.0;
    ppm[3] = -100.0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      tx_period[pair] = 1000.0 / (830.08 * (1.0 + ppm[pair] * 1.0e-6));
      tx_phase[pair] = 0.13 + 0.29 * pair;
    end
    stimulus = new(seed);
    noise = new(seed + 7919);
    registers = new();
    for (int link = 0; link < LINKS; link++)
      tracker[link] = new();

    now = 0;
    highest_handle = -1;
    pool_empty_cycles = 0;
    for (int handle = 0; handle < HANDLES; handle++)
      generation_of[handle] = 0;
    generate_on = 0;
    fragments_low = 1;
    fragments_high = 4;
    multicast_per_mille = 250;
    fanout_low = 2;
    fanout_high = 8;
    link_enable = 8'hFF;
    class_enable = 6'h3F;
    for (int class_index = 0; class_index < CLASSES; class_index++)
      class_links[class_index] = 8'hFF;
    invalid_per_mille = 0;
    link_target = 24;
    class_target = 12;
    backlog_limit = 16;
    generated_per_cycle = 4;
    port_enable = 4'hF;
    inject_stray = 0;
    stall_monitor = 0;
    config_port = 0;
    requests_seen = 0;
    for (int link = 0; link < LINKS; link++) begin
      last_request[link] = -FAR;
      last_word_cycle[link] = -FAR;
      stray_at[link] = -FAR;
      stray_sent[link] = 0;
      tracker_failures[link] = 0;
      rx_enabled = 0;
      rx_abort_due[link] = 1;
      rx_leak_end[link] = 0.0;
      rx_core_leak_end[link] = 0.0;
      rx_hold[link] = 0;
      rx_reported[link] = 0;
      rx_clean[link] = 0;
      rx_aborts[link] = 0;
      frag_active[link] = 0;
      frag_words[link] = 0;
      frag_class[link] = 0;
      frag_last[link] = 0;
      frag_key[link] = -1;
      frag_index[link] = 0;
      rx_data_words[link] = 0;
      rx_cells[link] = 0;
      rx_interleaved[link] = 0;
      rx_replies[link] = 0;
      rx_reply_aborts[link] = 0;
      rx_last_code[link] = CODE_IDLE;
      measure_words[link] = 0;
      measure_cycles[link] = 0;
      measure_min_backlog[link] = 0;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        rx_open_key[link][class_index] = -1;
        rx_next[link][class_index] = 0;
        picks[link][class_index] = 0;
      end
    end
    for (int index = 0; index < 64; index++)
      pause_history[index] = '0;
    pause_target = '0;
    release_waiting = 0;
    release_waiting_handle = 0;
    ready_before = 0;
    valid_before = 0;
    stall_length = 0;
    stall_met_handle = 0;
    stalls_on_handle[0] = 0;
    stalls_on_handle[1] = 0;
    handles_into_stall = 0;
    handles_at_rise = 0;
    release_mode = 0;
    release_low_per_mille = 0;
    flood_ports = 0;
    flood_class = 0;
    flood_links = 0;
    measuring = 0;
    window_cells = 0;
    window_copies = 0;
    window_fragments = 0;
    window_multicast_cells = 0;
    window_multicast_copies = 0;
    accepted_descriptors = 0;
    accepted_copies = 0;
    multicast_accepted = 0;
    invalid_accepted = 0;
    releases = 0;
    inferred_drops = 0;
    cut_copies = 0;
    stray_words = 0;
    lost_descriptors = 0;
    paused_open_cells = 0;
    tx_resets_done = 0;
    for (int count = 0; count < 9; count++)
      fanout_seen[count] = 0;
    core_reset_request = 0;
    core_followup = 0;
    restart_model();
    // Both domains start in reset
    core_reset_left = 24;
    core_assert_cycle = 0;
    core_release_cycle = 25;
    core_rst_n = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      tx_rst_n[pair] = 0;
      tx_reset_left[pair] = 24;
      tx_reset_active[pair] = 1;
      tx_reset_seen[pair] = 0;
      tx_window[pair] = 0;
      tx_assert_cycle[pair] = 0;
      tx_release_cycle[pair] = 0;
      tx_settle_cycle[pair] = 0;
      tx_edge_time[pair] = 0.0;
      tx_low_edges[pair] = 0;
      tx_flush_time[pair] = 0.0;
      flush_core_edges[pair] = 2;
      core_flush_cycle[pair] = -FAR;
      core_flush_unsure[pair] = 0;
      scan_edges[pair] = 0;
      scan_fell[pair] = 0;
    end
    core_edge_time = -1.0;
    scan_blind = 0;
    scan_shown = 0;
    desc_valid = '0;
    desc_data = '0;
    pause_mask = '0;
    rd_data = '0;
    rd_data_valid = '0;
    release_ready = 0;
    scan_en = 0;
    scan_in = '0;
    settings_ready = 1;
  end

  // Watchdog
  initial begin
    wait (settings_ready);
    wait (now >= cycle_limit);
    $display("ERROR watchdog: test %s still running after %0d core cycles", test_name, cycle_limit);
    $display("BENCH FAIL");
    $finish;
  end

  // Test sequences

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_intake();
    longint start = now;
    while (desc_ready != 4'hF && now - start < 2000)
      @(posedge core_clk);
    expect_that(G_RESET, desc_ready == 4'hF, "desc_ready did not rise within 2000 cycles of the end of reset");
  endtask

  function automatic config_request config_access(int opcode, int reply_link, int address, logic [31:0] data);
    config_request request = new(opcode, reply_link, address, data);
    config_pending++;
    forced[config_port].push_back(config_offer(request));
    return request;
  endfunction

  task automatic config_wait(int limit = 3000);
    longint start = now;
    while (config_pending > 0 && now - start < limit)
      @(posedge core_clk);
    if (config_pending > 0) begin
      fail(G_CONFIG, $sformatf("%0d configuration replies still missing after %0d cycles", config_pending, limit));
      config_pending = 0;
      for (int link = 0; link < LINKS; link++)
        outstanding[link].delete();
    end
  endtask

  task automatic config_write(int address, logic [31:0] data, int reply_link = -1);
    void'(config_access(OP_WRITE, reply_link < 0 ? stimulus.range(0, LINKS - 1) : reply_link, address, data));
    config_wait();
  endtask

  task automatic config_read(int address, int reply_link = -1);
    void'(config_access(OP_READ, reply_link < 0 ? stimulus.range(0, LINKS - 1) : reply_link, address, 0));
    config_wait();
  endtask

  function automatic void workload_mix();
    generate_on = 1;
    fragments_low = 1;
    fragments_high = 4;
    multicast_per_mille = 250;
    fanout_low = 2;
    fanout_high = 8;
    link_enable = 8'hFF;
    class_enable = 6'h3F;
    for (int class_index = 0; class_index < CLASSES; class_index++)
      class_links[class_index] = 8'hFF;
    invalid_per_mille = 0;
    link_target = 24;
    class_target = 12;
    backlog_limit = 0;
    generated_per_cycle = 4;
    release_mode = 1;
    release_low_per_mille = 20;
  endfunction

  task automatic measure(int length, logic [7:0] links, output int lowest);
    for (int link = 0; link < LINKS; link++) begin
      measure_words[link] = 0;
      measure_cycles[link] = 0;
      measure_min_backlog[link] = 1 << 30;
    end
    window_cells = 0;
    window_copies = 0;
    window_fragments = 0;
    window_multicast_cells = 0;
    window_multicast_copies = 0;
    measuring = 1;
    cycles(length);
    measuring = 0;
    lowest = 1000000;
    for (int link = 0; link < LINKS; link++)
      if (links[link]) begin
        int permille = measure_cycles[link] > 0 ? int'(1000 * measure_words[link] / measure_cycles[link]) : 0;
        $display("RATE link %0d: %0d data words in %0d tx cycles, %0d per mille, backlog at least %0d cells", link,
                 measure_words[link], measure_cycles[link], permille, measure_min_backlog[link]);
        if (permille < lowest)
          lowest = permille;
      end
  endtask

  // The sustained rate that the specification states for the mix taken
  // in the last window, in per mille
  function automatic int stated_permille();
    real copies = window_copies > 0 ? real'(window_copies) : 1.0;
    if (window_copies == 0)
      return 1000;
    return int'(1000.0 * sustained_fraction(window_fragments / copies, window_cells / copies,
                                            (2.0 * window_multicast_cells + 2.0 * window_multicast_copies) / copies));
  endfunction

  task automatic wait_request(logic [7:0] links, int limit);
    longint start = now;
    bit seen = 0;
    while (!seen && now - start < limit) begin
      @(posedge core_clk);
      for (int link = 0; link < LINKS; link++)
        if (links[link] && last_request[link] >= now - 2)
          seen = 1;
    end
  endtask

  task automatic wait_released(cell_record watched[$], int limit);
    longint start = now;
    bit waiting = 1;
    while (waiting && now - start < limit) begin
      @(posedge core_clk);
      waiting = 0;
      foreach (watched[index])
        if (!watched[index].released)
          waiting = 1;
    end
    expect_that(G_RELEASE, !waiting, $sformatf("handles of %0d watched cells were not all released within %0d cycles",
                                               watched.size(), limit));
  endtask

  task automatic wait_accepted(cell_record watched[$], int limit);
    longint start = now;
    bit waiting = 1;
    while (waiting && now - start < limit) begin
      @(posedge core_clk);
      waiting = 0;
      foreach (watched[index])
        if (!watched[index].accepted)
          waiting = 1;
    end
    expect_that(G_PORTS, !waiting, $sformatf("descriptors of %0d watched cells were not all taken within %0d cycles",
                                             watched.size(), limit));
  endtask

  task automatic core_reset(int length);
    core_followup = 1;
    core_reset_request = length;
    @(posedge core_clk);
    while (now <= core_release_cycle)
      @(posedge core_clk);
    wait_intake();
  endtask

  task automatic tx_reset(int pair, int length);
    tx_reset_left[pair] = length;
    wait (tx_reset_active[pair]);
    wait (!tx_reset_active[pair]);
  endtask

  function automatic bit everything_settled();
    if (pool.size() != HANDLES || config_pending != 0)
      return 0;
    for (int link = 0; link < LINKS; link++)
      if (responses[link].size() > 0 || frag_active[link])
        return 0;
    foreach (cells[key])
      for (int link = 0; link < LINKS; link++)
        if (cells[key].state[link] == COPY_DONE && !cells[key].received[link] && !cells[key].cut_allowed[link])
          return 0;
    return 1;
  endfunction

  task automatic drain(int limit = 8000);
    longint start = now;
    generate_on = 0;
    release_mode = 0;
    pause_target = '0;
    foreach (switch_backlog[index])
      withdraw(switch_backlog[index]);
    switch_backlog.delete();
    cycles(32);
    while (!everything_settled() && now - start < limit)
      cycles(32);
    if (!everything_settled())
      fail(G_COMPLETE, $sformatf("traffic had not drained %0d cycles after the sources stopped: %0d handles in use", limit,
                                 HANDLES - pool.size()));
  endtask

  task automatic read_counters();
    config_port = 0;
    void'(config_access(OP_READ, 0, 8'hC8, 0));
    for (int link = 0; link < LINKS; link++)
      void'(config_access(OP_READ, (link + 1) % LINKS, 8'hC0 + link, 0));
    for (int link = 0; link < LINKS; link++)
      for (int class_index = 0; class_index < CLASSES; class_index++)
        void'(config_access(OP_READ, (link + class_index) % LINKS, cells_sent_address(link, class_index), 0));
    config_wait(6000);
  endtask

  function automatic void final_scan();
    cell_record record;
    foreach (cells[key]) begin
      record = cells[key];
      if (!record.accepted)
        continue;
      checks[G_COMPLETE]++;
      if (!record.released)
        fail(G_COMPLETE, $sformatf("handle %0d was never released", record.handle));
      for (int link = 0; link < LINKS; link++) begin
        if (!record.links[link] || record.invalid)
          continue;
        case (record.state[link])
          COPY_DONE:
            if (!record.received[link] && !record.cut_allowed[link])
              fail(G_COMPLETE, $sformatf("handle %0d was read for link %0d but never reached it", record.handle, link));
          COPY_DROPPED, COPY_CUT: ;
          default:
            fail(G_COMPLETE, $sformatf("copy of handle %0d for link %0d ended %s", record.handle, link, record.state[link].name()));
        endcase
      end
    end
    expect_that(G_RELEASE, pool.size() == HANDLES, $sformatf("%0d handles did not come back", HANDLES - pool.size()));
  endfunction

  task automatic finish_run();
    drain();
    read_counters();
    final_scan();
    $display("SUMMARY %0d descriptors taken, %0d copies, %0d multicast, %0d invalid; %0d releases, %0d drops, %0d cut copies",
             accepted_descriptors, accepted_copies, multicast_accepted, invalid_accepted, releases, inferred_drops, cut_copies);
    $display("SUMMARY %0d read requests; %0d SerDes resets; highest handle %0d; pool empty for %0d cycles; %0d stray words; %0d descriptors lost to a core reset",
             requests_seen, tx_resets_done, highest_handle, pool_empty_cycles, stray_words, lost_descriptors);
    for (int link = 0; link < LINKS; link++) begin
      int exact = tracker[link].picks_checked > 0 ? int'(100 * tracker[link].picks_exact / tracker[link].picks_checked) : 0;
      $display("SUMMARY link %0d: %0d cells, %0d data words, %0d replies, %0d interleaved starts, picks %0d/%0d/%0d/%0d/%0d/%0d, round robin exact on %0d%%",
               link, rx_cells[link], rx_data_words[link], rx_replies[link], rx_interleaved[link], picks[link][0], picks[link][1],
               picks[link][2], picks[link][3], picks[link][4], picks[link][5], exact);
    end
    for (int group = 0; group < GROUPS; group++)
      if (checks[group] > 0 || failures[group] > 0)
        $display("CHECK %-18s %0d checked, %0d failed", group_name[group], checks[group], failures[group]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Runs

  task automatic run_workload();
    int lowest;
    workload_mix();
    cycles(600);
    measure(3000, 8'hFF, lowest);
    $display("FIGURE line_rate_permille %0d", lowest);
    $display("RATE workload: lowest link %0d per mille, goal 1000, stated for this mix %0d", lowest, stated_permille());
  endtask

  task automatic set_weights(int link, int w1, int w2, int w3, int w4, int w5);
    config_write(16 * link, {8'(w4), 8'(w3), 8'(w2), 8'(w1)});
    config_write(16 * link + 1, 32'(w5));
  endtask

  // Shares of classes 1 to 5 on every link over a window of backlog, each
  // within one round's share of the class plus two fragments
  task automatic check_shares(int length);
    int weights[LINKS][6];
    longint earlier[LINKS][CLASSES];
    longint total;
    longint expected_x1000;
    longint sum;
    for (int link = 0; link < LINKS; link++)
      for (int class_index = 1; class_index < CLASSES; class_index++)
        weights[link][class_index] = registers.weight(link, class_index);
    for (int link = 0; link < LINKS; link++)
      for (int class_index = 0; class_index < CLASSES; class_index++)
        earlier[link][class_index] = picks[link][class_index];
    cycles(length);
    for (int link = 0; link < LINKS; link++) begin
      total = 0;
      sum = 0;
      for (int class_index = 1; class_index < CLASSES; class_index++) begin
        total += picks[link][class_index] - earlier[link][class_index];
        sum += weights[link][class_index];
      end
      for (int class_index = 1; class_index < CLASSES; class_index++) begin
        longint seen = picks[link][class_index] - earlier[link][class_index];
        expected_x1000 = 1000 * total * weights[link][class_index] / sum;
        checks[G_ROUND_ROBIN]++;
        if (1000 * seen < expected_x1000 - 1000 * (weights[link][class_index] + 2) ||
            1000 * seen > expected_x1000 + 1000 * (weights[link][class_index] + 2))
          fail(G_ROUND_ROBIN, $sformatf("link %0d class %0d: %0d of %0d fragments, weight %0d of %0d gives %0d.%03d", link, class_index,
                                        seen, total, weights[link][class_index], sum, expected_x1000 / 1000, expected_x1000 % 1000));
      end
      $display("SHARES link %0d: %0d/%0d/%0d/%0d/%0d of %0d fragments, weights %0d/%0d/%0d/%0d/%0d", link,
               picks[link][1] - earlier[link][1], picks[link][2] - earlier[link][2], picks[link][3] - earlier[link][3],
               picks[link][4] - earlier[link][4], picks[link][5] - earlier[link][5], total, weights[link][1], weights[link][2],
               weights[link][3], weights[link][4], weights[link][5]);
    end
  endtask

  // Both links of every pair become eligible in the same cycle, when a
  // pause of class 0 is lifted on all links at once with one cell queued on
  // each. The two requests of a pair must come in consecutive cycles, and
  // the link that lost the last conflict must win the next.
  task automatic pair_conflicts(int rounds);
    offer item;
    cell_record watched[$];
    longint start;
    longint first[LINKS];
    bit waiting;
    int winner;
    int previous[PAIRS];
    drain();
    for (int pair = 0; pair < PAIRS; pair++)
      previous[pair] = -1;
    for (int round = 0; round < rounds; round++) begin
      for (int link = 0; link < LINKS; link++)
        pause_target[6 * link] = 1;
      watched.delete();
      for (int link = 0; link < LINKS; link++) begin
        item = data_offer(0, 8'(1 << link), 1);
        forced[link % PORTS].push_back(item);
        watched.push_back(item.record);
      end
      wait_accepted(watched, 500);
      // An odd and an even number of cycles between conflicts
      cycles(80 + round);
      for (int link = 0; link < LINKS; link++)
        pause_target[6 * link] = 0;
      start = now;
      waiting = 1;
      while (waiting && now - start < 100) begin
        @(posedge core_clk);
        waiting = 0;
        for (int link = 0; link < LINKS; link++)
          if (last_request[link] < start)
            waiting = 1;
      end
      for (int link = 0; link < LINKS; link++)
        first[link] = last_request[link];
      for (int pair = 0; pair < PAIRS; pair++) begin
        checks[G_PORTS]++;
        if (first[2 * pair] < start || first[2 * pair + 1] < start) begin
          fail(G_PORTS, $sformatf("pair %0d: both links had a class 0 cell and no pause, but only one of them read within 100 cycles", pair));
          continue;
        end
        if (first[2 * pair] - first[2 * pair + 1] != 1 && first[2 * pair + 1] - first[2 * pair] != 1)
          fail(G_PORTS, $sformatf("pair %0d: links made eligible together read in cycles %0d and %0d, not in consecutive cycles", pair,
                                  first[2 * pair], first[2 * pair + 1]));
        winner = first[2 * pair] < first[2 * pair + 1] ? 0 : 1;
        if (previous[pair] >= 0 && winner == previous[pair])
          fail(G_PORTS, $sformatf("pair %0d: local link %0d won two request conflicts in a row", pair, winner));
        previous[pair] = winner;
      end
      wait_released(watched, 500);
    end
  endtask

  task automatic run_priority();
    longint earlier[LINKS][CLASSES];
    longint class0;
    longint others;
    workload_mix();
    generate_on = 0;
    release_mode = 0;
    // Weights, among them 0 (taken as 1)
    set_weights(0, 1, 2, 3, 4, 5);
    set_weights(1, 5, 4, 3, 2, 1);
    set_weights(2, 0, 8, 1, 16, 2);
    set_weights(4, 2, 2, 2, 2, 2);
    set_weights(5, 3, 1, 4, 1, 5);
    set_weights(6, 16, 16, 1, 1, 1);
    set_weights(7, 1, 1, 1, 1, 16);

    // Classes 1 to 5 backlogged with four-fragment cells
    fragments_low = 4;
    fragments_high = 4;
    class_enable = 6'h3E;
    multicast_per_mille = 400;
    fanout_low = 1;
    fanout_high = 2;
    // Only the class targets bind, so that every class stays backlogged
    link_target = 80;
    class_target = 6;
    generate_on = 1;
    cycles(400);
    check_shares(2000);
    for (int link = 0; link < LINKS; link++)
      expect_that(G_FRAGMENTS, rx_interleaved[link] > 0, $sformatf("link %0d never interleaved fragments of two classes", link));

    // Class 0 joins on links 0 to 3 and must take every pick there
    class_enable = 6'h3F;
    class_links[0] = 8'h0F;
    cycles(300);
    for (int link = 0; link < LINKS; link++)
      for (int class_index = 0; class_index < CLASSES; class_index++)
        earlier[link][class_index] = picks[link][class_index];
    // A weight change under traffic takes effect at a round start
    void'(config_access(OP_WRITE, 5, 16 * 5, 32'h04030201));
    cycles(1200);
    config_wait();
    for (int link = 0; link < 4; link++) begin
      class0 = picks[link][0] - earlier[link][0];
      others = 0;
      for (int class_index = 1; class_index < CLASSES; class_index++)
        others += picks[link][class_index] - earlier[link][class_index];
      $display("PRIORITY link %0d: class 0 took %0d of %0d picks", link, class0, class0 + others);
      expect_that(G_PRIORITY, class0 > 0 && others * 20 <= class0 + others,
                  $sformatf("link %0d: class 0 took only %0d of %0d picks while backlogged", link, class0, class0 + others));
    end

    // Weights above 16, whose credits use the upper bits of the counters
    class_enable = 6'h3E;
    class_links[0] = 8'hFF;
    for (int link = 0; link < LINKS; link++)
      set_weights(link, link % 2 ? 3 : 40, link % 2 ? 40 : 2, 1 + link, 48 - 4 * link, link % 2 ? 48 : 36);
    cycles(600);
    check_shares(3000);

    // Weights of 0 and 130 in turn, each class of each link taking both.
    // New weights wait for the round in progress, which takes up to 137
    // picks of the weights before and 392 of the first of these.
    for (int phase = 0; phase < 2; phase++) begin
      for (int link = 0; link < LINKS; link++)
        set_weights(link, (link + phase) % 2 ? 0 : 130, (link + phase) % 2 ? 130 : 0, (link + phase) % 2 ? 0 : 130,
                    (link + phase) % 2 ? 130 : 0, (link + phase) % 2 ? 0 : 130);
      cycles(phase == 0 ? 700 : 1700);
      check_shares(2000);
    end

    pair_conflicts(6);
  endtask

  task automatic run_pause();
    longint start;
    longint earlier[LINKS];
    longint class_picks;
    int lowest;
    int drops_before;
    int drops_seen;
    int already;
    int held_before[CLASSES];
    int kept[CLASSES];
    offer item;
    cell_record watched[$];
    logic [7:0] paused_done;
    workload_mix();
    fragments_low = 2;
    fragments_high = 4;
    release_mode = 0;
    cycles(500);

    // A class paused while its cell is open, on every link
    paused_done = 0;
    start = now;
    while (paused_done != 8'hFF && now - start < 600) begin
      @(posedge core_clk);
      for (int link = 0; link < LINKS; link++)
        if (!paused_done[link] && open_cell[link][1 + link % 5] != null) begin
          pause_target[6 * link + 1 + link % 5] = 1;
          paused_done[link] = 1;
          paused_open_cells++;
        end
    end
    expect_that(G_PAUSE, paused_open_cells >= 4, $sformatf("only %0d links had an open cell to pause", paused_open_cells));
    cycles(300);
    pause_target = '0;
    cycles(200);

    // Every class of links 2 and 5 paused
    pause_target[6 * 2 +: 6] = 6'h3F;
    pause_target[6 * 5 +: 6] = 6'h3F;
    cycles(12);
    for (int link = 0; link < LINKS; link++)
      earlier[link] = picks[link][0] + picks[link][1] + picks[link][2] + picks[link][3] + picks[link][4] + picks[link][5];
    measure(300, 8'hDB, lowest);
    for (int link = 0; link < LINKS; link++) begin
      class_picks = picks[link][0] + picks[link][1] + picks[link][2] + picks[link][3] + picks[link][4] + picks[link][5] - earlier[link];
      if (link == 2 || link == 5)
        expect_that(G_PAUSE, class_picks == 0, $sformatf("link %0d made %0d picks with every class paused", link, class_picks));
      else
        expect_that(G_PAUSE, class_picks > 0, $sformatf("link %0d stopped while links 2 and 5 were paused", link));
    end
    pause_target = '0;

    // Pause policy: link 1 ignores its mask, link 6 forces class 1
    config_write(16 * 1 + 2, 32'h0000_0000);
    config_write(16 * 6 + 2, 32'h0000_023F);
    pause_target[6 * 1 +: 6] = 6'h3F;
    cycles(12);
    earlier[1] = picks[1][0] + picks[1][1] + picks[1][2] + picks[1][3] + picks[1][4] + picks[1][5];
    cycles(300);
    class_picks = picks[1][0] + picks[1][1] + picks[1][2] + picks[1][3] + picks[1][4] + picks[1][5] - earlier[1];
    expect_that(G_PAUSE, class_picks > 0, "link 1 stopped although its pause policy honours no mask bit");
    pause_target = '0;
    config_write(16 * 1 + 2, 32'h0000_003F);
    config_write(16 * 6 + 2, 32'h0000_003F);

    // Classes 3 and 4 of link 7 paused until their queues reach their node
    // limits, class 4 with multicast cells for link 7 alone
    class_links[3] = 8'h7F;
    class_links[4] = 8'h7F;
    pause_target[6 * 7 + 3] = 1;
    pause_target[6 * 7 + 4] = 1;
    cycles(20);
    // The head cache and the node limit hold 98 cells of each queue, some
    // of them there already
    already = queued[7][3] + queued[7][4];
    stall_monitor = 1;
    drops_before = counter_events[COUNTER_DROPS + 7];
    for (int index = 0; index < 130; index++) begin
      forced[index % PORTS].push_back(data_offer(3, 8'h80, stimulus.range(1, 4)));
      forced[(index + 2) % PORTS].push_back(data_offer(4, 8'h80, stimulus.range(1, 4)));
    end
    measure(700, 8'h7F, lowest);
    $display("FIGURE paused_queue_other_links_permille %0d", lowest);
    expect_that(G_PAUSE, lowest >= 500, $sformatf("other links fell to %0d per mille while two queues of link 7 were full", lowest));
    drops_seen = counter_events[COUNTER_DROPS + 7] - drops_before;
    $display("DROPS link 7 classes 3 and 4: %0d of 260 new copies dropped at node limit %0d, %0d cells queued before", drops_seen,
             NODE_LIMIT_RESET, already);
    expect_that(G_DROPS, drops_seen >= 260 + already - 2 * (NODE_LIMIT_RESET + 2) && drops_seen <= 260 + already - 2 * NODE_LIMIT_RESET,
                $sformatf("%0d copies dropped for two paused queues of limit %0d after %0d cells each and %0d queued before; expected %0d to %0d",
                          drops_seen, NODE_LIMIT_RESET, 130, already, 260 + already - 2 * (NODE_LIMIT_RESET + 2),
                          260 + already - 2 * NODE_LIMIT_RESET));
    stall_monitor = 0;
    pause_target = '0;
    class_links[3] = 8'hFF;
    class_links[4] = 8'hFF;
    cycles(300);

    // Every class of link 5 paused until its node memory is full. The 250
    // nodes and the head cache (two cells a queue) hold 250 to 262 cells,
    // and every queue keeps its reserve of four nodes.
    for (int class_index = 0; class_index < CLASSES; class_index++)
      class_links[class_index] = 8'hDF;
    pause_target[6 * 5 +: 6] = 6'h3F;
    cycles(20);
    for (int class_index = 0; class_index < CLASSES; class_index++)
      held_before[class_index] = queued[5][class_index];
    already = link_queued[5];
    stall_monitor = 1;
    for (int index = 0; index < 360; index++) begin
      item = data_offer(index % CLASSES, 8'h20, 1);
      forced[index % PORTS].push_back(item);
      watched.push_back(item.record);
    end
    // One copy a cycle enters a link's node memory
    wait_accepted(watched, 2000);
    cycles(50);
    stall_monitor = 0;
    pause_target = '0;
    wait_released(watched, 4000);
    drops_seen = 0;
    for (int class_index = 0; class_index < CLASSES; class_index++)
      kept[class_index] = 0;
    foreach (watched[index])
      if (watched[index].state[5] == COPY_DROPPED)
        drops_seen++;
      else
        kept[watched[index].class_index]++;
    $display("DROPS link 5, every class paused: %0d of 360 copies dropped, %0d cells queued before; kept %0d/%0d/%0d/%0d/%0d/%0d",
             drops_seen, already, kept[0], kept[1], kept[2], kept[3], kept[4], kept[5]);
    expect_that(G_DROPS, drops_seen >= 360 - 262 + already && drops_seen <= 360 - 250 + already,
                $sformatf("%0d of 360 copies dropped for a full node memory with %0d cells queued before; expected %0d to %0d",
                          drops_seen, already, 360 - 262 + already, 360 - 250 + already));
    for (int class_index = 0; class_index < CLASSES; class_index++)
      expect_that(G_DROPS, kept[class_index] + held_before[class_index] >= NODES_PER_QUEUE_RESERVED + 2,
                  $sformatf("link 5 class %0d kept only %0d new and %0d old cells, below its reserve", class_index,
                            kept[class_index], held_before[class_index]));
    watched.delete();
    for (int class_index = 0; class_index < CLASSES; class_index++)
      class_links[class_index] = 8'hFF;

    // A node limit of 0 drops every copy, and a new limit holds at once
    class_links[2] = 8'hBF;
    config_write(node_limit_address(6, 2), 0);
    for (int index = 0; index < 10; index++) begin
      item = data_offer(2, 8'h40, stimulus.range(1, 4));
      forced[index % PORTS].push_back(item);
      watched.push_back(item.record);
    end
    wait_released(watched, 2000);
    foreach (watched[index])
      expect_that(G_DROPS, watched[index].state[6] == COPY_DROPPED,
                  $sformatf("copy of handle %0d for a queue of node limit 0 ended %s", watched[index].handle,
                            watched[index].state[6].name()));
    watched.delete();
    config_write(node_limit_address(6, 2), NODE_LIMIT_RESET);
    for (int index = 0; index < 5; index++) begin
      item = data_offer(2, 8'h40, stimulus.range(1, 4));
      forced[index % PORTS].push_back(item);
      watched.push_back(item.record);
    end
    class_links[2] = 8'hFF;
    wait_released(watched, 2000);
    foreach (watched[index])
      expect_that(G_DROPS, watched[index].state[6] == COPY_DONE,
                  $sformatf("copy of handle %0d after the node limit was restored ended %s", watched[index].handle,
                            watched[index].state[6].name()));
  endtask

  task automatic run_multicast();
    offer item;
    cell_record watched[$];
    workload_mix();
    release_mode = 0;
    multicast_per_mille = 600;
    // To one link, to several, to all eight
    fanout_low = 1;
    fanout_high = 1;
    cycles(600);
    fanout_low = 2;
    fanout_high = 4;
    cycles(600);
    fanout_low = 8;
    fanout_high = 8;
    cycles(600);
    fanout_low = 1;
    fanout_high = 8;

    // Every copy dropped, and some copies dropped
    config_write(node_limit_address(1, 4), 0);
    config_write(node_limit_address(3, 4), 0);
    class_links[4] = 8'hF5;
    for (int index = 0; index < 10; index++) begin
      item = data_offer(4, index < 6 ? 8'h0A : 8'h0B, stimulus.range(1, 4));
      forced[index % PORTS].push_back(item);
      watched.push_back(item.record);
    end
    wait_released(watched, 3000);
    foreach (watched[index]) begin
      expect_that(G_MULTICAST, watched[index].state[1] == COPY_DROPPED && watched[index].state[3] == COPY_DROPPED,
                  $sformatf("copies of handle %0d for links 1 and 3, whose class 4 node limit is 0, ended %s and %s",
                            watched[index].handle, watched[index].state[1].name(), watched[index].state[3].name()));
      if (watched[index].links[0])
        expect_that(G_MULTICAST, watched[index].state[0] == COPY_DONE,
                    $sformatf("copy of handle %0d for link 0 ended %s", watched[index].handle, watched[index].state[0].name()));
    end
    config_write(node_limit_address(1, 4), NODE_LIMIT_RESET);
    config_write(node_limit_address(3, 4), NODE_LIMIT_RESET);
    class_links[4] = 8'hFF;

    // Read data with no read outstanding, on idle links
    generate_on = 0;
    cycles(400);
    inject_stray = 1;
    cycles(300);
    inject_stray = 0;
    expect_that(G_DATA, stray_words > 0, "no idle link was found for words without a request");
    generate_on = 1;
    cycles(300);
    for (int fanout = 1; fanout <= 8; fanout++) begin
      $display("MULTICAST fanout %0d: %0d cells", fanout, fanout_seen[fanout]);
      expect_that(G_MULTICAST, fanout_seen[fanout] > 0, $sformatf("no multicast cell of fanout %0d was taken", fanout));
    end
  endtask

  task automatic run_errors();
    workload_mix();
    release_mode = 0;
    // DESC_ERRORS wraps during the run
    config_write(8'hC8, 32'hFFFF_FFFF - 32'(stimulus.range(0, 7)));
    invalid_per_mille = 100;
    for (int kind = 0; kind < 5; kind++)
      for (int port = 0; port < PORTS; port++)
        forced[port].push_back(invalid_offer(kind));
    cycles(1500);
    invalid_per_mille = 0;
    generate_on = 0;
    cycles(400);
    inject_stray = 1;
    cycles(300);
    inject_stray = 0;
    generate_on = 1;
    cycles(300);
    expect_that(G_ERRORS, invalid_accepted >= 20, $sformatf("only %0d invalid descriptors were taken", invalid_accepted));
    intake_drops();
  endtask

  // Copies a thousand cycles at which the watched descriptors were taken,
  // leaving out the first ones, which the ports' skid buffers take at once
  function automatic int accept_permille(cell_record watched[$], int skip);
    longint taken[$];
    foreach (watched[index])
      taken.push_back(watched[index].accept_cycle);
    taken.sort();
    if (taken.size() < skip + 2 || taken[taken.size() - 1] == taken[skip])
      return 0;
    return int'(1000 * (taken.size() - skip - 1) / (taken[taken.size() - 1] - taken[skip]));
  endfunction

  // Copies dropped at a node limit of 0, one link at a time, and the DROPS
  // counter around them. Every link has one paused class whose queue holds
  // cells beyond its head cache entries, and that queue must not slow the
  // intake: four ports keep one copy a cycle going into a link. The dropped
  // copies are unicast, so that the reference count banks do not bind.
  task automatic intake_drops();
    localparam int BURST = 64;
    localparam int PRIMED = 16;
    offer item;
    config_request request;
    cell_record held[$];
    cell_record watched[$];
    int permille;
    int paused_class;
    int dropped_class;
    logic [31:0] written;
    drain();
    for (int link = 0; link < LINKS; link++)
      config_write(node_limit_address(link, (link % CLASSES + 1) % 4), 0);
    for (int link = 0; link < LINKS; link++) begin
      paused_class = link % CLASSES;
      pause_target[6 * link + paused_class] = 1;
      for (int index = 0; index < 4; index++) begin
        item = data_offer(paused_class, 8'(1 << link), stimulus.range(1, 4));
        forced[(link + index) % PORTS].push_back(item);
        held.push_back(item.record);
      end
    end
    wait_accepted(held, 1000);
    cycles(64);

    for (int link = 0; link < LINKS; link++) begin
      dropped_class = (link % CLASSES + 1) % 4;

      // A counter write in the middle of a burst of drops, near its wrap
      watched.delete();
      for (int index = 0; index < BURST / 2; index++) begin
        if (index == BURST / 4) begin
          // Close enough to the wrap that the drops carry through every bit
          written = 32'hFFFF_FFFF - 32'(stimulus.range(0, 15));
          request = new(OP_WRITE, stimulus.range(0, LINKS - 1), 8'hC0 + link, written);
          config_pending++;
          forced[index % PORTS].push_back(config_offer(request));
        end
        item = data_offer(dropped_class, 8'(1 << link), stimulus.range(1, 4));
        forced[index % PORTS].push_back(item);
        watched.push_back(item.record);
      end
      wait_released(watched, 1000);
      config_wait();

      // Then a burst alone, which the counter must count in full
      watched.delete();
      for (int index = 0; index < BURST; index++) begin
        item = data_offer(dropped_class, 8'(1 << link), stimulus.range(1, 4));
        forced[index % PORTS].push_back(item);
        watched.push_back(item.record);
      end
      wait_accepted(watched, 1000);
      permille = accept_permille(watched, PRIMED);
      $display("RATE intake into link %0d: dropped copies at %0d per thousand cycles", link, permille);
      expect_that(G_DROPS, permille >= 900,
                  $sformatf("copies for link %0d, each dropped at node limit 0, were taken at %0d per thousand cycles; four ports pass one copy a cycle into a link",
                            link, permille));
      wait_released(watched, 1000);
      foreach (watched[index])
        expect_that(G_DROPS, watched[index].state[link] == COPY_DROPPED,
                    $sformatf("copy of handle %0d for link %0d at node limit 0 ended %s", watched[index].handle, link,
                              watched[index].state[link].name()));
      config_read(8'hC0 + link);
    end

    // Copies that are queued, for comparison
    watched.delete();
    for (int index = 0; index < BURST; index++) begin
      item = data_offer(2, 8'h08, 1);
      forced[index % PORTS].push_back(item);
      watched.push_back(item.record);
    end
    wait_accepted(watched, 1000);
    $display("RATE intake into link 3: queued copies at %0d per thousand cycles, the last taken in cycle %0d",
             accept_permille(watched, PRIMED), now - 1);

    for (int link = 0; link < LINKS; link++)
      config_write(node_limit_address(link, (link % CLASSES + 1) % 4), NODE_LIMIT_RESET);
    pause_target = '0;
    wait_released(held, 3000);
    wait_released(watched, 3000);
  endtask

  task automatic run_config();
    workload_mix();
    multicast_per_mille = 150;
    link_target = 16;
    cycles(300);

    // Reset values, pipelined on one port
    config_port = 1;
    for (int link = 0; link < LINKS; link++) begin
      void'(config_access(OP_READ, link, 16 * link, 0));
      void'(config_access(OP_READ, (link + 3) % LINKS, 16 * link + 1, 0));
      void'(config_access(OP_READ, (link + 5) % LINKS, 16 * link + 2, 0));
      for (int class_index = 0; class_index < CLASSES; class_index++)
        void'(config_access(OP_READ, (link + class_index) % LINKS, node_limit_address(link, class_index), 0));
    end
    config_wait(6000);

    // Addresses that are not listed
    config_port = 2;
    void'(config_access(OP_READ, 0, 8'h03, 0));
    void'(config_access(OP_READ, 1, 8'h07, 0));
    void'(config_access(OP_READ, 2, 8'h0E, 0));
    void'(config_access(OP_READ, 3, 8'h7F, 0));
    void'(config_access(OP_READ, 4, 8'h86, 0));
    void'(config_access(OP_READ, 5, 8'hBF, 0));
    void'(config_access(OP_READ, 6, 8'hC9, 0));
    void'(config_access(OP_READ, 7, 8'hFF, 0));
    void'(config_access(OP_WRITE, 0, 8'h0E, 32'h1234_5678));
    void'(config_access(OP_READ, 1, 8'h0E, 0));
    config_wait();

    // Writes and read-back, with bits outside the fields set
    config_port = 3;
    void'(config_access(OP_WRITE, 2, 16 * 2, 32'h0102_0304));
    void'(config_access(OP_WRITE, 3, 16 * 2 + 1, 32'hFFFF_FF05));
    void'(config_access(OP_WRITE, 4, 16 * 3 + 2, 32'hC0C0_C03F));
    void'(config_access(OP_WRITE, 5, node_limit_address(4, 0), 32'hFFFF_FE30));
    void'(config_access(OP_WRITE, 6, node_limit_address(5, 5), 32'h0000_01FF));
    void'(config_access(OP_READ, 7, 16 * 2, 0));
    void'(config_access(OP_READ, 0, 16 * 2 + 1, 0));
    void'(config_access(OP_READ, 1, 16 * 3 + 2, 0));
    void'(config_access(OP_READ, 2, node_limit_address(4, 0), 0));
    void'(config_access(OP_READ, 3, node_limit_address(5, 5), 0));
    config_wait();

    // Every field bit of every link's settings set, read back and restored
    config_port = 1;
    for (int link = 0; link < LINKS; link++) begin
      for (int offset = 0; offset < 3; offset++)
        void'(config_access(OP_WRITE, link, 16 * link + offset, 32'hFFFF_FFFF));
      for (int offset = 0; offset < 3; offset++)
        void'(config_access(OP_READ, (link + 1 + offset) % LINKS, 16 * link + offset, 0));
      // The bench follows one pause policy write of a link at a time
      config_wait();
      void'(config_access(OP_WRITE, link, 16 * link + 2, 32'h0000_003F));
      void'(config_access(OP_WRITE, link, 16 * link, 32'h0808_0808));
      void'(config_access(OP_WRITE, link, 16 * link + 1, 32'h0000_0008));
      config_wait();
    end

    // Reserved opcodes touch nothing
    config_port = 0;
    void'(config_access(2, 4, 16 * 0, 32'h0101_0101));
    void'(config_access(3, 5, node_limit_address(0, 0), 32'h0000_0005));
    void'(config_access(2, 6, 8'hC8, 32'h0000_0099));
    void'(config_access(OP_READ, 6, 16 * 0, 0));
    void'(config_access(OP_READ, 7, node_limit_address(0, 0), 0));
    config_wait();

    // Counters under load, read and written
    for (int round = 0; round < 12; round++) begin
      int link = stimulus.range(0, LINKS - 1);
      config_port = stimulus.range(0, PORTS - 1);
      config_read(cells_sent_address(link, stimulus.range(0, CLASSES - 1)));
      config_read(8'hC0 + link);
      config_read(8'hC8);
      cycles(stimulus.range(0, 40));
    end
    config_write(cells_sent_address(6, 5), 32'h0000_1000);
    config_write(8'hC0 + 3, 32'h0000_0007);
    config_write(8'hC8, 32'h0000_0064);
    config_read(cells_sent_address(6, 5));

    // Every cell counter a few cells short of its wrap, so that the traffic
    // carries through all of its bits before the counters are read at the end
    config_port = 0;
    for (int link = 0; link < LINKS; link++)
      for (int class_index = 0; class_index < CLASSES; class_index++)
        void'(config_access(OP_WRITE, stimulus.range(0, LINKS - 1), cells_sent_address(link, class_index),
                            32'hFFFF_FFFF - 32'(stimulus.range(0, 7))));
    config_wait(6000);

    // Weights and pause policy changed under traffic
    config_write(16 * 5, 32'h0403_0201);
    config_write(16 * 0 + 2, 32'h0000_043F);
    cycles(300);
    config_write(16 * 0 + 2, 32'h0000_003F);
    config_write(16 * 2, 32'h0808_0808);
    config_write(16 * 2 + 1, 32'h0000_0008);
    cycles(300);
  endtask

  task automatic run_release();
    longint stall_start;
    workload_mix();
    release_low_per_mille = 150;
    cycles(600);

    // Held low until everything backs up
    release_mode = 2;
    stall_start = now;
    cycles(1500);
    for (int link = 0; link < LINKS; link++)
      expect_that(G_RELEASE, last_request[link] < now - 300,
                  $sformatf("link %0d still read in cycle %0d, %0d cycles into a release stall", link, last_request[link],
                            last_request[link] - stall_start));
    release_mode = 0;
    cycles(800);

    // Cells cut by a SerDes reset while the release port is stalled
    release_mode = 2;
    cycles(600);
    tx_reset(1, 24);
    cycles(300);
    release_mode = 0;
    cycles(800);
  endtask

  // release_ready low for 1, 2, 3, 4 and 7 cycles after 1 to 5 cycles high,
  // three times each, so that the stalls fall at every step of the port
  task automatic release_sweep();
    int lows[5] = '{1, 2, 3, 4, 7};
    foreach (lows[index])
      for (int high = 1; high <= 5; high++)
        repeat (3) begin
          repeat (high) ready_pattern.push_back(1'b1);
          repeat (lows[index]) ready_pattern.push_back(1'b0);
        end
    release_mode = 3;
    while (ready_pattern.size() > 0)
      @(posedge core_clk);
    release_mode = 0;
    cycles(100);
  endtask

  task automatic run_release_stalls();
    workload_mix();
    release_mode = 0;

    // One-fragment unicast frees more handles than the port takes
    fragments_low = 1;
    fragments_high = 1;
    class_enable = 6'h0F;
    cycles(300);
    release_sweep();
    drain();

    // Four-fragment cells leave the port idle between handles
    workload_mix();
    release_mode = 0;
    fragments_low = 4;
    fragments_high = 4;
    cycles(300);
    release_sweep();

    $display("STALLS %0d of one cycle and %0d longer met a handle, %0d handles came during a stall, %0d waited for its end",
             stalls_on_handle[0], stalls_on_handle[1], handles_into_stall, handles_at_rise);
    expect_that(G_RELEASE, stalls_on_handle[0] > 0 && stalls_on_handle[1] > 0 && handles_into_stall > 0 && handles_at_rise > 0,
                "the release stalls did not meet the port in every phase");
  endtask

  task automatic run_rates();
    int lowest;
    workload_mix();
    release_mode = 0;

    // One-fragment unicast
    fragments_low = 1;
    fragments_high = 1;
    class_enable = 6'h0F;
    cycles(500);
    measure(1500, 8'hFF, lowest);
    $display("FIGURE unicast1_rate_permille %0d", lowest);
    $display("RATE one-fragment unicast: %0d per mille, stated %0d (handle release port)", lowest, stated_permille());
    drain();

    // One-fragment multicast to all eight links
    generate_on = 1;
    class_enable = 6'h30;
    fanout_low = 8;
    fanout_high = 8;
    cycles(500);
    measure(1200, 8'hFF, lowest);
    $display("FIGURE multicast8_rate_permille %0d", lowest);
    $display("RATE one-fragment multicast to eight links: %0d per mille, bank bound %0d", lowest, stated_permille());
    drain();

    // All multicast at the workload's lengths and any fanout
    generate_on = 1;
    fragments_low = 1;
    fragments_high = 4;
    fanout_low = 1;
    fanout_high = 8;
    cycles(500);
    measure(1200, 8'hFF, lowest);
    $display("FIGURE multicast_rate_permille %0d", lowest);
    $display("RATE multicast, 1 to 4 fragments, fanout 1 to 8: %0d per mille, bound %0d", lowest, stated_permille());
    drain();

    // Every multicast entry of the table in steady state, those measured
    // in earlier releases first. Handles are handed out in order.
    cycle_limit = now + 160000;
    link_target = 48;
    class_target = 24;
    foreach (BANK_BOUND_FANOUT[entry])
      bank_bound_rate(BANK_BOUND_FANOUT[entry], BANK_BOUND_FRAGMENTS[entry], BANK_BOUND_STATED[entry]);
  endtask

  // Stated fractions in per mille, from seeds 1 to 1,024 by
  // scripts/rates_sweep.py
  localparam int BANK_BOUND_FANOUT[16] = '{1, 1, 1, 2, 2, 4, 4, 8, 8, 1, 2, 2, 4, 4, 8, 8};
  localparam int BANK_BOUND_FRAGMENTS[16] = '{1, 2, 3, 1, 2, 1, 2, 1, 2, 4, 3, 4, 3, 4, 3, 4};
  localparam int BANK_BOUND_STATED[16] = '{170, 370, 530, 300, 620, 360, 720, 370, 680, 760, 950, 1000, 1000, 1000, 1000, 1000};

  task automatic bank_bound_rate(int fanout, int fragments, int stated);
    int lowest;
    int bound;
    reset_pool();
    generate_on = 1;
    class_enable = 6'h30;
    fanout_low = fanout;
    fanout_high = fanout;
    fragments_low = fragments;
    fragments_high = fragments;
    cycles(2500);
    measure(5000, 8'hFF, lowest);
    bound = stated_permille();
    $display("FIGURE multicast_n%0d_f%0d_rate_permille %0d", fanout, fragments, lowest);
    $display("RATE multicast to %0d links, %0d fragments: lowest link %0d per mille, stated %0d, bank bound %0d", fanout,
             fragments, lowest, stated, bound);
    expect_that(G_MULTICAST, lowest >= stated,
                $sformatf("multicast to %0d links of %0d fragments ran at %0d per mille on its slowest link, below the stated %0d",
                          fanout, fragments, lowest, stated));
    drain();
  endtask

  // One link under enqueue load, with a backlog in one class that was paused.
  // Cells of class 1 keep the node memory busy with enqueues while class 1
  // stays paused, and class 5 takes every pick that the watched class leaves.
  task automatic head_feed_phase(int link, int class_index, int filler, int rival, output longint skipped, output longint taken);
    offer item;
    cell_record backlog[$];
    longint start;
    longint faults_before;
    longint picks_before;
    logic [7:0] mask = 8'(1 << link);
    int sent = 0;
    pause_target[6 * link + class_index] = 1;
    pause_target[6 * link + filler] = 1;
    cycles(12);
    for (int index = 0; index < 30; index++)
      forced[index % PORTS].push_back(data_offer(rival, mask, stimulus.range(1, 4)));
    for (int index = 0; index < 40; index++) begin
      item = data_offer(class_index, mask, 1);
      forced[index % PORTS].push_back(item);
      backlog.push_back(item.record);
    end
    wait_accepted(backlog, 1000);
    cycles(20);

    exact_queued[link][class_index] = 1;
    faults_before = failures[G_PRIORITY] + failures[G_ROUND_ROBIN];
    picks_before = picks[link][class_index];
    pause_target[6 * link + class_index] = 0;
    while (sent < 60) begin
      @(posedge core_clk);
      for (int port = 0; port < PORTS; port++)
        if (sent < 60 && port_offer[port] == null && forced[port].size() == 0 && stimulus.chance(500)) begin
          forced[port].push_back(data_offer(filler, mask, 1));
          sent++;
        end
    end
    start = now;
    while ((pending_count[link][class_index] > 0 || open_cell[link][class_index] != null) && now - start < 2000)
      @(posedge core_clk);
    cycles(16);
    exact_queued[link][class_index] = 0;
    skipped = failures[G_PRIORITY] + failures[G_ROUND_ROBIN] - faults_before;
    taken = picks[link][class_index] - picks_before;

    pause_target[6 * link + filler] = 0;
    start = now;
    while (link_queued[link] > 0 && now - start < 3000)
      @(posedge core_clk);
    cycles(50);
  endtask

  // Every link in turn, since each link has its own queues and head cache
  task automatic run_head_feed();
    longint skipped;
    longint taken;
    longint skipped_total[2] = '{0, 0};
    int rival;
    workload_mix();
    generate_on = 0;
    release_mode = 0;
    cycle_limit = now + 200000;
    cycles(100);
    for (int link = 0; link < LINKS; link++) begin
      // Class 0 against class 5
      head_feed_phase(link, 0, 1, 5, skipped, taken);
      skipped_total[0] += skipped;
      $display("HEAD FEED link %0d class 0: %0d picks, %0d picks of another class while class 0 had a queued cell", link, taken,
               skipped);
      expect_that(G_PRIORITY, taken == 40, $sformatf("link %0d class 0 took %0d picks for its 40 cells", link, taken));

      // Each WRR class against another at weight 1, so the watched class takes
      // most picks back to back, while a third class fills the node memory
      for (int watched = 1; watched < CLASSES; watched++) begin
        rival = watched == 5 ? 4 : 5;
        set_weights(link, rival == 1 ? 1 : 8, rival == 2 ? 1 : 8, rival == 3 ? 1 : 8, rival == 4 ? 1 : 8, rival == 5 ? 1 : 8);
        head_feed_phase(link, watched, watched == 1 ? 2 : 1, rival, skipped, taken);
        if (watched == 3)
          skipped_total[1] += skipped;
        $display("HEAD FEED link %0d class %0d: %0d picks, %0d picks of another class against the round-robin while class %0d had a queued cell",
                 link, watched, taken, skipped, watched);
        expect_that(G_ROUND_ROBIN, taken == 40, $sformatf("link %0d class %0d took %0d picks for its 40 cells", link, watched, taken));
      end
      set_weights(link, 8, 8, 8, 8, 8);
    end
    $display("FIGURE head_feed_class0_skipped_picks %0d", skipped_total[0]);
    $display("FIGURE head_feed_class3_skipped_picks %0d", skipped_total[1]);
  endtask

  task automatic run_handles();
    int lowest;
    workload_mix();
    release_mode = 0;
    // Every handle out at once: the switching stage holds what the block
    // has no room for, and a released handle is handed out again at once.
    backlog_limit = HANDLES;
    generated_per_cycle = 64;
    cycles(600);
    measure(2400, 8'hFF, lowest);
    $display("FIGURE all_handles_rate_permille %0d", lowest);
    $display("RATE every handle in use: lowest link %0d per mille, stated for this mix %0d", lowest, stated_permille());
    expect_that(G_RELEASE, pool_empty_cycles > 1000 && highest_handle == HANDLES - 1,
                $sformatf("handles in use did not reach %0d (pool empty for %0d cycles, highest handle %0d)", HANDLES,
                          pool_empty_cycles, highest_handle));
  endtask

  // One-fragment cells on an idle link, each with a stray word some cycles
  // ahead of its read request. The first cell has none and gives the delay
  // from the cycle its descriptor is taken to its request.
  task automatic stray_before_request(int link);
    offer item;
    cell_record watched[$];
    longint delay = -1;
    longint due;
    for (int lead = 0; lead <= 4; lead++) begin
      item = data_offer(0, 8'(1 << link), 1);
      forced[link % PORTS].push_back(item);
      while (!item.record.accepted)
        @(posedge core_clk);
      due = delay < 0 ? -1 : item.record.accept_cycle + delay;
      if (lead > 0) begin
        stray_sent[link] = 0;
        stray_at[link] = due - lead;
      end
      while (last_request[link] <= item.record.accept_cycle && now - item.record.accept_cycle < 200)
        @(posedge core_clk);
      if (lead == 0) begin
        delay = last_request[link] - item.record.accept_cycle;
        expect_that(G_PORTS, delay > 4 && delay < 200,
                    $sformatf("link %0d: the request for a lone cell came %0d cycles after it was taken", link, delay));
      end else begin
        checks[G_DATA]++;
        if (last_request[link] != due || !stray_sent[link])
          fail(G_DATA, $sformatf("link %0d: stray word aimed %0d cycles before a request expected in cycle %0d, but the request came in cycle %0d%0s",
                                 link, lead, due, last_request[link], stray_sent[link] ? "" : " and the word was not sent"));
        else
          $display("STRAY link %0d: word in cycle %0d, read request in cycle %0d", link, stray_at[link], last_request[link]);
      end
      watched.delete();
      watched.push_back(item.record);
      wait_released(watched, 200);
      cycles(40);
    end
  endtask

  task automatic run_stray_words();
    release_mode = 0;
    cycles(100);
    stray_before_request(6);
    stray_before_request(0);
    stray_before_request(1);
  endtask

  // Intake floods

  // Every link in links must send at least a tenth of line rate in each of
  // the windows
  task automatic keep_sending(string name, int windows, logic [7:0] links);
    int lowest;
    int worst = 1000;
    for (int window = 0; window < windows; window++) begin
      measure(500, links, lowest);
      for (int link = 0; link < LINKS; link++)
        if (links[link])
          expect_that(G_RELEASE, measure_words[link] * 10 >= measure_cycles[link],
                      $sformatf("%s: link %0d sent %0d data words in the %0d tx cycles of window %0d, with %0d cells waiting or more",
                                name, link, measure_words[link], measure_cycles[link], window, measure_min_backlog[link]));
      if (lowest < worst)
        worst = lowest;
    end
    $display("FIGURE %s_lowest_permille %0d", name, worst);
  endtask

  task automatic stop_flood();
    flood_ports = 0;
    while (port_offer[0] != null || port_offer[1] != null || port_offer[2] != null || port_offer[3] != null)
      @(posedge core_clk);
  endtask

  // Intake events that never stop, next to other links' traffic. Done events
  // keep their share of the reference counts and the release port, so the
  // other links keep sending.
  task automatic run_done_share();
    workload_mix();
    release_mode = 0;

    // Unicast copies dropped at the node limit of a paused class, each
    // released through its port's event FIFO
    port_enable = 4'hE;
    class_enable = 6'h08;
    link_enable = 8'hFB;
    link_target = 250;
    class_target = 6;
    pause_target[6 * 2 + 2] = 1;
    cycles(400);
    flood_ports = 4'h1;
    flood_class = 2;
    flood_links = 8'h04;
    keep_sending("dropped_unicast", 4, 8'hFB);
    stop_flood();
    drain();

    // Multicast to a paused class and its neighbour: an initial count, a
    // drop decrement and a done decrement for every cell
    generate_on = 1;
    class_enable = 6'h02;
    link_enable = 8'hFF;
    pause_target[6 * 4 + 4] = 1;
    cycles(400);
    flood_ports = 4'h1;
    flood_class = 4;
    flood_links = 8'h30;
    keep_sending("paused_multicast", 4, 8'hFF);
    stop_flood();
    drain();

    // Multicast to every link at a node limit of 0, so that every copy is
    // dropped, from three ports
    for (int link = 0; link < LINKS; link++)
      config_write(node_limit_address(link, 5), 0);
    generate_on = 1;
    port_enable = 4'h8;
    cycles(400);
    flood_ports = 4'h7;
    flood_class = 5;
    flood_links = 8'hFF;
    keep_sending("dropped_multicast", 4, 8'hFF);
    stop_flood();
    generate_on = 0;
    for (int link = 0; link < LINKS; link++)
      config_write(node_limit_address(link, 5), NODE_LIMIT_RESET);
  endtask

  // Scan phase

  function automatic bit clock_edge_near();
    real half;
    real position;
    for (int pair = 0; pair <= PAIRS; pair++) begin
      half = pair < PAIRS ? tx_period[pair] / 2.0 : core_period / 2.0;
      position = ($realtime - (pair < PAIRS ? tx_phase[pair] : 0.0)) / half;
      if ((position - $floor(position)) * half < SCAN_GUARD_NS || ($floor(position) + 1.0 - position) * half < SCAN_GUARD_NS)
        return 1;
    end
    return 0;
  endfunction

  task automatic scan_change(bit level);
    @(posedge core_clk);
    #(0.01 * stimulus.range(5, 50));
    while (clock_edge_near())
      #0.01;
    scan_en = level;
  endtask

  function automatic bit links_busy();
    for (int link = 0; link < LINKS; link++)
      if (taken_for(link) < 4 || rx_last_code[link] < CODE_NEXT || rx_last_code[link] >= CODE_REPLY)
        return 0;
    return 1;
  endfunction

  // scan_en raised in mid-traffic and dropped again, then both domains reset
  // as at power-up. A netlist really shifts its chains here, so neither side
  // is judged from the rise until that reset has taken hold, and the
  // receivers start afresh once every pair's words are surely idle.
  task automatic scan_phase();
    longint start;
    longint aborts_before[LINKS];
    longint cells_before[LINKS];
    bit waiting;
    workload_mix();
    release_mode = 0;
    cycles(300);
    start = now;
    while (!links_busy() && now - start < 2000)
      @(posedge core_clk);
    expect_that(G_SCAN, links_busy(), "no cycle in 2000 found every link backlogged and sending data");

    // Rise
    scan_change(1);
    rx_enabled = 0;
    scan_blind = 1;
    for (int pair = 0; pair < PAIRS; pair++)
      scan_edges[pair] = 0;
    #0.01;
    for (int link = 0; link < LINKS; link++)
      expect_that(G_SCAN, tx_word[link] === 132'd0, $sformatf("link %0d sent code %h 10 ps after scan_en rose, not an idle word", link,
                                                              tx_word[link][131:128]));
    repeat (SCAN_CYCLES) begin
      @(posedge core_clk);
      scan_in <= 16'(noise.next());
    end

    // Fall, and the reset that restores the design
    scan_change(0);
    scan_in <= '0;
    for (int pair = 0; pair < PAIRS; pair++)
      scan_fell[pair] = 1;
    cycles(4);
    $display("SCAN scan_en high for %0d core cycles; %0d of 8 links sent a word other than idle at the first tx edge after it fell",
             SCAN_CYCLES, scan_shown);
    core_reset_request = 24;
    for (int pair = 0; pair < PAIRS; pair++)
      tx_reset_left[pair] = 24;
    for (int pair = 0; pair < PAIRS; pair++)
      wait (tx_low_edges[pair] >= 4);

    // Receivers afresh, each expecting an abort word first
    for (int link = 0; link < LINKS; link++) begin
      rx_abort_due[link] = 1;
      rx_hold[link] = tx_reset_active[link / 2];
      rx_reported[link] = 0;
      rx_clean[link] = 0;
      rx_leak_end[link] = $realtime;
      frag_active[link] = 0;
      for (int class_index = 0; class_index < CLASSES; class_index++)
        rx_open_key[link][class_index] = -1;
      aborts_before[link] = rx_aborts[link];
      cells_before[link] = rx_cells[link];
    end
    rx_enabled = 1;
    while (now <= core_release_cycle)
      @(posedge core_clk);
    wait_intake();
    for (int pair = 0; pair < PAIRS; pair++)
      wait (!tx_reset_active[pair]);

    // Every word follows its register again: an abort word, then traffic
    start = now;
    waiting = 1;
    while (waiting && now - start < SCAN_ABORT_WAIT) begin
      @(posedge core_clk);
      waiting = 0;
      for (int link = 0; link < LINKS; link++)
        if (rx_aborts[link] == aborts_before[link])
          waiting = 1;
    end
    for (int link = 0; link < LINKS; link++)
      expect_that(G_SCAN, rx_aborts[link] > aborts_before[link],
                  $sformatf("link %0d sent no abort word within %0d cycles of the reset that followed the scan phase", link,
                            SCAN_ABORT_WAIT));
    if (!waiting)
      $display("SCAN every link sent its abort word within %0d core cycles of the end of both resets", now - start);
    cycles(600);
    for (int link = 0; link < LINKS; link++)
      expect_that(G_SCAN, rx_cells[link] > cells_before[link],
                  $sformatf("link %0d sent no cell in the 600 cycles after the scan phase's reset", link));
  endtask

  task automatic run_core_reset();
    config_request request;
    workload_mix();
    cycles(700);
    // In mid-traffic, with reads outstanding
    wait_request(8'hFF, 200);
    core_reset(20);
    workload_mix();
    cycles(900);
    // Two cycles, the shortest allowed, just after read requests
    wait_request(8'hFF, 200);
    cycles(1);
    core_reset(2);
    workload_mix();
    cycles(900);

    // In the middle of a SerDes reset of each pair, with a reply waiting in
    // the partition for that reset to end. The reply is lost with its cell.
    for (int pair = 0; pair < PAIRS; pair++) begin
      tx_reset_left[pair] = 60;
      wait (tx_reset_active[pair]);
      cycles(8);
      config_port = pair;
      request = config_access(OP_READ, 2 * pair + pair % 2, 16 * ((2 * pair + 2) % LINKS) + 2, 0);
      while (!request.accepted)
        @(posedge core_clk);
      cycles(30);
      core_reset(4);
      wait (!tx_reset_active[pair]);
      workload_mix();
      cycles(300);
    end

    scan_phase();
  endtask

  // Core cycle in which pair 0's core side would enter a SerDes reset asked
  // for now. The bench drives tx_rst_n at the next tx edge, and the core edge
  // of cycle N comes at (N - 0.5) core periods.
  function automatic longint flush_cycle_ahead();
    real third_low = tx_edge_time[0] + 4.0 * tx_period[0];
    return longint'($floor(third_low / core_period + 0.5)) + 2;
  endfunction

  function automatic bit link_quiet(int link);
    if (taken_for(link) > 0 || responses[link].size() > 0 || frag_active[link])
      return 0;
    for (int class_index = 0; class_index < CLASSES; class_index++)
      if (open_cell[link][class_index] != null)
        return 0;
    return 1;
  endfunction

  // Reads with their reply on an idle link of pair 0, and a SerDes reset of
  // the pair aimed at each core cycle from before the reply reaches its slot
  // until after it has left the link. The core side's first cycle in reset,
  // against the reply's first cycle in the slot, decides whether the reply
  // must follow the abort word or must not.
  task automatic reply_sweep();
    config_request request;
    int address;
    int aborts;
    longint slot;
    longint flush_first;
    longint flush_last;
    longint start;
    bit aimed;
    int kept = 0;
    int in_slot[2] = '{0, 0};
    int ahead = 0;
    int lost = 0;
    config_port = 3;
    port_enable = 4'h7;
    for (int link = 0; link < 2; link++) begin
      link_enable = ~8'(1 << link);
      start = now;
      while (!link_quiet(link) && now - start < 3000)
        cycles(8);
      expect_that(G_COMPLETE, link_quiet(link), $sformatf("link %0d still had cells 3000 cycles after its traffic stopped", link));
      cycles(40);

      // A target that the reset cannot hit from this cell's phase, or that
      // a core edge too close to a tx edge leaves in doubt, is tried again
      // with the next cell
      for (int top = 0; top < 2; top++)
        for (int shift = -3; shift <= 10; shift++) begin
          aimed = 0;
          for (int attempt = 0; attempt < 3 && !aimed; attempt++) begin
            address = top ? node_limit_address((shift + 3) % LINKS, (shift + 3) % CLASSES) : 16 * ((shift + 3 + link) % LINKS) + (shift + 3) % 3;
            aborts = rx_aborts[link];
            request = config_access(OP_READ, link, address, 0);
            while (!request.accepted)
              @(posedge core_clk);
            slot = request.accept_cycle + (top ? REPLY_SLOT_TOP : REPLY_SLOT_PARTITION);
            aimed = 1;
            while (flush_cycle_ahead() < slot + shift) begin
              @(posedge core_clk);
              aimed = flush_cycle_ahead() <= slot + shift;
            end
            tx_reset(0, 4 + (shift + 3) % 3);
            cycles(40);
            flush_first = core_flush_cycle[0] - core_flush_unsure[0];
            flush_last = core_flush_cycle[0] + core_flush_unsure[0];
            if (flush_first <= slot && flush_last > slot)
              aimed = 0;

            // In the slot or still on its way: kept, and sent once after the abort word
            if (flush_last <= slot) begin
              kept++;
              if (flush_last == slot)
                in_slot[link]++;
              expect_that(G_CONFIG, request.replied && rx_reply_aborts[link] > aborts,
                          $sformatf("link %0d %0s the reply to its read of %h, which was in its slot from cycle %0d; the SerDes reset began in cycle %0d",
                                    link, request.replied ? "sent ahead of the abort word" : "lost", address, slot,
                                    core_flush_cycle[0]));

            // Gone to the FIFO: sent ahead of the abort word, or lost with the FIFO
            end else if (flush_first > slot) begin
              if (request.replied)
                ahead++;
              else
                lost++;
              expect_that(G_CONFIG, !request.replied || rx_reply_aborts[link] == aborts,
                          $sformatf("link %0d sent the reply to its read of %h after the abort word, though the reply left its slot after cycle %0d and the SerDes reset began in cycle %0d",
                                    link, address, slot, core_flush_cycle[0]));
            end
            if (!request.replied && outstanding[link].size() > 0 && outstanding[link][0] == request) begin
              void'(outstanding[link].pop_front());
              config_pending--;
            end
          end
        end
    end
    $display("RESET replies across SerDes resets: %0d kept for the end of the reset (%0d and %0d found in the reply slot of links 0 and 1), %0d sent ahead of the abort word, %0d lost with the FIFO",
             kept, in_slot[0], in_slot[1], ahead, lost);
    expect_that(G_CONFIG, in_slot[0] > 0 && in_slot[1] > 0 && kept > in_slot[0] + in_slot[1] && ahead > 0 && lost > 0,
                "the reply sweep missed a case: a reply on its way, in the slot of each link, sent ahead or lost");
    link_enable = 8'hFF;
    port_enable = 4'hF;
    config_port = 0;
  endtask

  task automatic run_tx_reset();
    longint words_before[LINKS];
    longint start;
    workload_mix();
    multicast_per_mille = 500;
    fragments_low = 2;
    fragments_high = 4;
    cycles(600);
    for (int pair = 0; pair < PAIRS; pair++) begin
      // With a multicast cell open on the pair
      start = now;
      while (now - start < 300 && open_cell[2 * pair][4] == null && open_cell[2 * pair][5] == null &&
             open_cell[2 * pair + 1][4] == null && open_cell[2 * pair + 1][5] == null)
        @(posedge core_clk);
      for (int link = 0; link < LINKS; link++)
        words_before[link] = rx_data_words[link];
      tx_reset_left[pair] = 24;
      wait (tx_reset_active[pair]);
      cycles(6);
      // The reply waits for the end of the reset
      void'(config_access(OP_READ, 2 * pair + 1, 16 * (2 * pair + 1), 0));
      wait (!tx_reset_active[pair]);
      for (int link = 0; link < LINKS; link++)
        if (link / 2 != pair)
          expect_that(G_RESET, rx_data_words[link] > words_before[link],
                      $sformatf("link %0d stopped during the SerDes reset of pair %0d", link, pair));
      // First core cycle after the reset
      void'(config_access(OP_READ, 2 * pair, 16 * (2 * pair) + 2, 0));
      forced[1].push_back(data_offer(1, 8'(1 << (2 * pair)), 3));
      forced[2].push_back(data_offer(5, 8'(3 << (2 * pair)), 4));
      cycles(500);
      config_wait();
    end

    // Pulses of four tx cycles just after read requests of the pair
    for (int pair = 0; pair < PAIRS; pair += 2) begin
      wait_request(8'(3 << (2 * pair)), 300);
      tx_reset(pair, 4);
      cycles(500);
    end

    // Pulses shorter than the read round trip, at every offset from the
    // last request, on backlogged links. Words of the reads in flight come
    // back after the reset has ended and must still be dropped.
    fragments_low = 3;
    fragments_high = 4;
    multicast_per_mille = 250;
    release_mode = 0;
    cycles(200);
    for (int pair = 0; pair < PAIRS; pair++)
      for (int offset = 0; offset < 8; offset++) begin
        wait_request(8'(3 << (2 * pair)), 300);
        cycles(offset);
        tx_reset(pair, 4 + offset % 3);
        cycles(60);
      end
    reply_sweep();
    cycles(200);
  endtask

  // Core cycle in which the core side of a pair has just entered a SerDes
  // reset asked for now, and the abort counts of its links before it
  task automatic enter_tx_reset(int pair, int length, output int aborts[LINKS]);
    tx_reset_left[pair] = length;
    wait (tx_reset_active[pair]);
    while (tx_low_edges[pair] < 3 || flush_core_edges[pair] < 2)
      @(posedge core_clk);
    for (int link = 0; link < LINKS; link++)
      aborts[link] = rx_aborts[link];
  endtask

  // Replies that must follow the abort word of their link, and one that
  // had no room, if given, that must never come
  task automatic check_held_replies(config_request kept[$], config_request lost, int aborts[LINKS], int pair);
    if (lost != null && outstanding[lost.reply_link].size() > 0 &&
        outstanding[lost.reply_link][outstanding[lost.reply_link].size() - 1] == lost) begin
      void'(outstanding[lost.reply_link].pop_back());
      config_pending--;
    end
    wait (!tx_reset_active[pair]);
    config_wait();
    foreach (kept[index])
      expect_that(G_CONFIG, kept[index].replied && rx_reply_aborts[kept[index].reply_link] > aborts[kept[index].reply_link],
                  $sformatf("link %0d %0s the reply to its read of %h, which reached pair %0d during its SerDes reset",
                            kept[index].reply_link, kept[index].replied ? "sent ahead of the abort word" : "lost",
                            kept[index].address, pair));
    if (lost != null)
      expect_that(G_CONFIG, !lost.replied, $sformatf("link %0d sent a reply that found no room in pair %0d during its SerDes reset",
                                                     lost.reply_link, pair));
  endtask

  // Three replies for one link of the pair and one for its other link in a
  // SerDes reset of the pair. The first takes the slot, the second the spare
  // register, the third finds no room and the fourth takes the other slot.
  // The spare goes to its slot after the reset, and a reply on another pair
  // must not wait. The full link alternates so that the spare serves both.
  task automatic spare_in_reset(int pair);
    config_request request;
    config_request kept[$];
    config_request lost;
    longint start;
    int aborts[LINKS];
    int full = 2 * pair + 1 - pair % 2;
    int other = 2 * pair + pair % 2;
    int elsewhere = (2 * pair + 6) % LINKS;
    enter_tx_reset(pair, 2400, aborts);
    cycles(20);
    config_port = 3;
    start = now;
    kept.push_back(config_access(OP_READ, full, 16 * ((5 + 2 * pair) % LINKS), 0));
    kept.push_back(config_access(OP_READ, full, 16 * ((5 + 2 * pair) % LINKS) + 1, 0));
    lost = config_access(OP_READ, full, 16 * ((7 + 2 * pair) % LINKS) + 2, 0);
    kept.push_back(config_access(OP_READ, other, 16 * ((3 + 2 * pair) % LINKS), 0));
    request = config_access(OP_READ, elsewhere, node_limit_address(4, 1), 0);
    while (!request.replied && now - start < 200)
      @(posedge core_clk);
    expect_that(G_CONFIG, request.replied,
                $sformatf("a reply on link %0d waited 200 cycles behind replies for pair %0d during its SerDes reset", elsewhere, pair));
    $display("RESET five configuration cells on port 3 during the reset of pair %0d: the reply of the last on link %0d came %0d cycles after the first was offered",
             pair, elsewhere, now - start);
    expect_that(G_RESET, tx_reset_active[pair], $sformatf("the SerDes reset of pair %0d ended before the replies it was to hold", pair));
    cycles(40);
    check_held_replies(kept, lost, aborts, pair);
    cycles(100);
  endtask

  // Configuration cells whose replies go to a pair in SerDes reset. No port
  // may wait for the reset. Each link of the pair keeps a reply in its slot
  // and the pair one more, and these follow the abort word in order. A
  // further reply is lost.
  task automatic run_reply_in_reset();
    config_request kept[$];
    cell_record watched[$];
    offer item;
    longint start;
    int taken;
    int sent;
    int aborts[LINKS];
    bit waiting;

    // A read with its reply on link 4 twenty cycles into a reset of pair 2,
    // then a read and six cells for link 2 on port 1
    enter_tx_reset(2, 2400, aborts);
    cycles(20);
    config_port = 2;
    kept.push_back(config_access(OP_READ, 4, 16 * 6, 0));
    cycles(4);
    config_port = 1;
    void'(config_access(OP_READ, 2, 16 * 2, 0));
    start = now;
    for (int index = 0; index < 6; index++) begin
      item = data_offer(1, 8'h04, 1);
      watched.push_back(item.record);
      forced[1].push_back(item);
    end
    wait_accepted(watched, 100);
    taken = 0;
    foreach (watched[index])
      taken += watched[index].accepted;
    waiting = 1;
    while (waiting && now - start < 300) begin
      @(posedge core_clk);
      waiting = 0;
      foreach (watched[index])
        if (!watched[index].received[2])
          waiting = 1;
    end
    sent = 0;
    foreach (watched[index])
      sent += watched[index].received[2];
    expect_that(G_RESET, !waiting, "the six cells for link 2 were not all sent within 300 cycles during the SerDes reset of pair 2");
    $display("RESET six cells for link 2 during the reset of pair 2: %0d taken within 100 cycles, %0d sent within %0d cycles",
             taken, sent, now - start);
    expect_that(G_RESET, tx_reset_active[2], "the SerDes reset of pair 2 ended before the six cells were sent");
    check_held_replies(kept, null, aborts, 2);
    cycles(100);

    for (int pair = 0; pair < PAIRS; pair++)
      spare_in_reset(pair);
  endtask

  task automatic run_one_link();
    int lowest;
    workload_mix();
    release_mode = 0;
    link_enable = 8'h08;
    class_enable = 6'h04;
    link_target = 40;
    class_target = 40;
    cycles(500);
    measure(2500, 8'h08, lowest);
    $display("FIGURE one_link_rate_permille %0d", lowest);
    $display("RATE one link, one class: %0d per mille, stated %0d", lowest, stated_permille());
  endtask

  initial begin
    wait (settings_ready);
    $display("TEST %s, seed %0d, core_clk %0.4f ns, tx_clk %0.5f/%0.5f/%0.5f/%0.5f ns", test_name, seed, core_period, tx_period[0],
             tx_period[1], tx_period[2], tx_period[3]);
    cycles(10);
    for (int link = 0; link < LINKS; link++) begin
      rx_abort_due[link] = 1;
      rx_hold[link] = tx_reset_active[link / 2];
      rx_leak_end[link] = $realtime;
    end
    rx_enabled = 1;
    while (now <= core_release_cycle)
      @(posedge core_clk);
    wait_intake();
    case (test_name)
      "workload": run_workload();
      "priority": begin
        run_priority();
        drain();
        run_head_feed();
      end
      "pause": begin
        run_pause();
        drain();
        run_done_share();
      end
      "multicast": run_multicast();
      "errors": begin
        run_errors();
        drain();
        run_stray_words();
      end
      "config": run_config();
      "release": begin
        run_release();
        drain();
        run_release_stalls();
      end
      "rates": run_rates();
      "handles": run_handles();
      "core_reset": run_core_reset();
      "tx_reset": begin
        run_tx_reset();
        drain();
        run_reply_in_reset();
      end
      "one_link": run_one_link();
      default: fail(G_PORTS, $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
