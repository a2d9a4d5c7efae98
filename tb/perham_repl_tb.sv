`timescale 1ns/1ps

// design under test and its count banks
`ifndef REPL_TOP
`define REPL_TOP perham_repl
`endif

`ifndef REPL_COUNT_BANKS
`define REPL_COUNT_BANKS 4
`endif

`ifndef REPL_BANK_QUEUE
`define REPL_BANK_QUEUE 8
`endif

// walks of a class that the first list level reads ahead for the second
`ifndef REPL_WALK_SLOTS
`define REPL_WALK_SLOTS 2
`endif

module perham_repl_tb;

  import repl_model_pkg::*;

  // clocks
  localparam real APB_HALF_NS = 5.0;
  localparam real APB_PHASE_NS = 2.7182818;
  localparam real RESET_MIN_NS = 160.0;

  real period_ns = 1.1198;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  // ports
  logic desc_valid = 1'b0;
  logic [95:0] desc_data = '0;
  wire desc_ready;
  wire copy_valid;
  wire [127:0] copy_data;
  logic copy_ready = 1'b0;
  logic credit_valid = 1'b0;
  logic [6:0] credit_queue = '0;
  logic [7:0] credit_segments = '0;
  logic dec_valid = 1'b0;
  logic [11:0] dec_ptr = '0;
  wire dec_ready;
  wire free_valid;
  wire [11:0] free_ptr;
  logic free_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  `REPL_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .copy_valid(copy_valid),
    .copy_data(copy_data),
    .copy_ready(copy_ready),
    .credit_valid(credit_valid),
    .credit_queue(credit_queue),
    .credit_segments(credit_segments),
    .dec_valid(dec_valid),
    .dec_ptr(dec_ptr),
    .dec_ready(dec_ready),
    .free_valid(free_valid),
    .free_ptr(free_ptr),
    .free_ready(free_ready),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The core clock's own process counts its rising edges and keeps the time of the last one and the
  // period between the last two, as the simulator rounds them. A case that releases the core reset
  // on a rising edge asks this process to do so, in the same step as the edge, and the edge's number
  // is then this process's count, not that of a process that races the edge.
  int core_edges = 0;
  realtime core_rise_time = 0.0;
  realtime core_period_seen = 0.0;
  bit core_release_on_edge = 0;
  int core_release_edge = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_seen = period_ns;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk) begin
        if (core_edges > 0) core_period_seen = $realtime - core_rise_time;
        core_edges++;
        core_rise_time = $realtime;
        if (core_release_on_edge) begin
          core_release_on_edge = 0;
          core_release_edge = core_edges;
          core_rst_n = 1'b1;
        end
      end
    end
  end

  // The APB clock runs free at 10 ns, asynchronous to the core clock. A case may ask for its next
  // rising edge at an offset after a core rising edge (apb_place_ns); the process then lengthens the
  // low phase before that edge until the offset is reached, by less than one core period, so that no
  // phase falls below 5 ns. The time of the last edge serves releases placed away from its edges.
  real apb_place_ns = -1.0;
  realtime apb_edge_time = 0.0;

  initial begin
    realtime target;
    #(APB_PHASE_NS);
    forever begin
      apb_clk = ~apb_clk;
      apb_edge_time = $realtime;
      #(APB_HALF_NS);
      if (!apb_clk && apb_place_ns >= 0.0) begin
        target = core_rise_time + apb_place_ns;
        while (target < $realtime) target += core_period_seen;
        #(target - $realtime);
        apb_place_ns = -1.0;
      end
    end
  end

  // run state
  string test_name;
  int seed = 1;
  int failures = 0;
  int cyc = 0;
  int acyc = 0;
  int watchdog_cycles = 60000;
  int credit_queues = 64;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL %s cycle %0d (%0t): %s", test_name, cyc, $realtime, message);
    $error("%s", message);
  endfunction

  // sampled outputs; outputs change only on clock edges, so the mid-cycle value is the edge value
  logic s_desc_ready;
  logic s_copy_valid;
  logic [127:0] s_copy_data;
  logic s_dec_ready;
  logic s_free_valid;
  logic [11:0] s_free_ptr;
  logic s_pready;
  logic s_pslverr;
  logic [31:0] s_prdata;

  // reset bookkeeping
  bit core_fall_seen = 0;
  bit apb_fall_seen = 0;
  bit core_reset_done = 0;
  bit core_in_reset = 1;
  int core_fall_edge = -1000;
  int core_rise_edge = -999;
  int apb_fall_edge = -1000;
  int apb_rise_edge = -999;

  function automatic bit core_gated(int start_edge);
    if (!core_fall_seen) return 0;
    if (start_edge < core_fall_edge + 2) return 0;
    if (core_rise_edge < core_fall_edge) return 1;
    return start_edge <= core_rise_edge + 3;
  endfunction

  function automatic bit apb_gated(int start_edge);
    if (!apb_fall_seen) return 0;
    if (start_edge < apb_fall_edge + 2) return 0;
    if (apb_rise_edge < apb_fall_edge) return 1;
    return start_edge <= apb_rise_edge + 3;
  endfunction

  // traffic controls
  int copy_ready_pct = 100;
  int free_ready_pct = 100;
  bit dec_enable = 1;
  int tx_delay = 3;
  int return_delay = 20;
  bit auto_return_off[QUEUE_SPACE];
  bit latency_checks = 0;
  int worst_copy_latency = 0;
  int worst_free_latency = 0;

  // generator
  bit gen_on = 0;
  int gen_lists[$];
  int gen_classes[$];
  int gen_segments_min = 1;
  int gen_segments_max = 1;
  int gen_alloc_mode = 0;
  int gen_pointer_cap = 4096;

  // the egress sends this packet's decrements ahead of all others
  int jump_head = -1;

  // descriptors fall due in line_due of every three cycles
  bit line_on = 0;
  int line_due = 2;
  int descs_due = 0;
  int decs_due = 0;

  // activity counters
  int copies_taken = 0;
  int decs_taken = 0;
  int descs_taken = 0;
  int decs_refused = 0;

  // copies and returns of one queue in each cycle of a window
  bit window_on = 0;
  int window_queue = 0;
  int window_cycles = 0;
  int window_copies = 0;
  int window_returns = 0;

  // descriptor source
  logic [95:0] desc_q[$];

  // egress queue manager and scheduler models
  typedef struct {
    int due;
    logic [127:0] copy;
  } transmit_t;

  typedef struct {
    int due;
    int queue;
    int segments;
  } return_t;

  transmit_t transmit_q[$];
  int dec_q[$];
  return_t return_q[$];
  return_t manual_return_q[$];

  // scoreboard
  packet pending_q[4][$];
  int packet_count = 0;
  int copies_in_class[4];
  int last_copy_edge[4];
  int copy_edge_log[$];
  int last_return_edge[QUEUE_SPACE];

  // list switches in progress; packets of a switchable list are resolved at their first copy
  bit switchable[ENTRIES];
  int resolved_version[ENTRIES];
  bit switching[ENTRIES];
  logic [63:0] switch_entry[ENTRIES];

  // credit check ceilings
  int ceiling_value[QUEUE_SPACE];
  int ceiling_until[QUEUE_SPACE];

  // buffer manager
  int pool[$];
  bit owned[POINTERS];
  int owned_total = 0;

  function automatic void pool_reset();
    pool.delete();
    for (int p = 0; p < POINTERS; p++) begin
      pool.push_back(p);
      owned[p] = 0;
    end
    owned_total = 0;
  endfunction

  // count banks, each word address naming one word in every bank
  localparam int COUNT_BANKS = `REPL_COUNT_BANKS;
  localparam int COUNT_WORDS = 256;
  localparam int COUNT_GROUP = POINTERS / COUNT_WORDS;

  localparam int BANK_QUEUE_ENTRIES = `REPL_BANK_QUEUE;

  // A class held by credit keeps five or six descriptors in its class queue, the walks that the first
  // level has read ahead, and two or three walks with a copy pending. The third pending walk needs two
  // walks waiting for the second level: behind another class's walk, or with a descriptor in every
  // cycle once the first level reads ahead more than two.
  localparam int WALK_SLOTS = `REPL_WALK_SLOTS;
  localparam int HELD_EVERY_SECOND = 5 + WALK_SLOTS + 2;
  localparam int HELD_EVERY_CYCLE = 6 + WALK_SLOTS + (WALK_SLOTS > 2 ? 3 : 2);
  localparam int HELD_BEHIND_WALK = 6 + WALK_SLOTS + 3;

  function automatic int count_bank(int p);
    if (COUNT_BANKS == 8) return ((p >> 1) ^ (p >> 4) ^ (p >> 7) ^ (p >> 10)) & 7;
    return ((p >> 2) ^ (p >> 4) ^ (p >> 6) ^ (p >> 8) ^ (p >> 10)) & 3;
  endfunction

  // mode 0 free-list order, 1 random, 2 aligned to a group, 3 single pointers of bank 0
  function automatic int allocate(int segments, int mode);
    int head;
    int tries;
    bit clear;
    if (segments == 1 && mode == 0) begin
      while (pool.size() > 0) begin
        head = pool.pop_front();
        if (!owned[head]) begin
          owned[head] = 1;
          owned_total++;
          return head;
        end
      end
      return -1;
    end
    // bank 0 holds one pointer in COUNT_BANKS, so mode 3 draws in proportion
    for (tries = 0; tries < (mode == 3 ? 50 * COUNT_BANKS : 200); tries++) begin
      head = mode == 2 ? COUNT_GROUP * rnd(POINTERS / COUNT_GROUP) : rnd(POINTERS);
      if (mode == 3 && count_bank(head) != 0) continue;
      clear = 1;
      for (int i = 0; i < segments; i++)
        if (owned[(head + i) % POINTERS]) clear = 0;
      if (clear) begin
        for (int i = 0; i < segments; i++) owned[(head + i) % POINTERS] = 1;
        owned_total += segments;
        return head;
      end
    end
    return -1;
  endfunction

  function automatic logic [52:0] random_meta();
    logic [63:0] value;
    value = {rng(), rng()};
    return value[52:0];
  endfunction

  // queue a descriptor with freshly allocated segments; -1 when the pool has none
  function automatic int offer(int list, int cls, int segments, int mode);
    int head;
    head = allocate(segments, mode);
    if (head < 0) return -1;
    desc_q.push_back(make_desc(head, segments, list, cls, rnd_range(60, 9600), random_meta()));
    return head;
  endfunction

  // flush everything that a core reset clears, with the holders reset alongside
  function automatic void core_side_flush();
    desc_q.delete();
    desc_valid = 1'b0;
    transmit_q.delete();
    dec_q.delete();
    dec_valid = 1'b0;
    return_q.delete();
    manual_return_q.delete();
    credit_valid = 1'b0;
    for (int c = 0; c < 4; c++) pending_q[c].delete();
    foreach (ceiling_value[q]) begin
      ceiling_value[q] = 0;
      ceiling_until[q] = -1;
    end
    credit_reset();
    error_clear_all();
    counts_stale();
    pool_reset();
    gen_on = 0;
  endfunction

  // walk resolution
  function automatic void resolve(packet pk, int index);
    walk_result w;
    int head;
    int segments;
    pk.chosen = index;
    resolved_version[pk.list] = index;
    w = pk.alternative[index];
    head = desc_head(pk.desc);
    segments = desc_segments(pk.desc);
    for (int i = 0; i < ERRORS; i++)
      if (w.errors[i] != 0) error_add(i, w.errors[i]);
    if (w.head_error) begin
      count_set(head, segments, 0, -1);
      return;
    end
    count_set(head, segments, w.total, -1);
    if (w.sent == 0) count_correct(head, segments, w.total, -1);
  endfunction

  function automatic void accept_descriptor(logic [95:0] d);
    packet pk;
    int list;
    list = desc_list(d);
    descs_taken++;
    if (desc_segments(d) == 0) begin
      error_add(ERR_DESC, 1);
      return;
    end
    pk = new();
    pk.id = packet_count++;
    pk.desc = d;
    pk.cls = desc_class(d);
    pk.list = list;
    pk.chosen = -1;
    pk.next_copy = 0;
    pk.accept_edge = cyc;
    pk.alternative.push_back(expand(d, entry_image[list], credit_queues));
    if (switching[list]) begin
      pk.alternative.push_back(expand(d, switch_entry[list], credit_queues));
      if (pk.alternative[0].sent == 0 || pk.alternative[1].sent == 0)
        fail("bench: a switched list must send copies in both versions");
    end
    if (pk.alternative.size() == 1 && !switchable[list]) begin
      resolve(pk, 0);
      if (pk.alternative[0].sent == 0) return;
    end
    pending_q[pk.cls].push_back(pk);
  endfunction

  function automatic void take_copy(logic [127:0] c);
    packet pk;
    walk_result w;
    int cls;
    int queue;
    int ceiling;
    int latency;
    transmit_t t;
    cls = copy_class(c);
    copies_taken++;
    copies_in_class[cls]++;
    last_copy_edge[cls] = cyc;
    copy_edge_log.push_back(cyc);
    if (copy_edge_log.size() > 64) void'(copy_edge_log.pop_front());
    if (pending_q[cls].size() == 0) begin
      fail($sformatf("copy with no expected copy in class %0d: %s", cls, copy_text(c)));
      return;
    end
    pk = pending_q[cls][0];
    if (pk.chosen < 0) begin
      for (int i = 0; i < pk.alternative.size(); i++)
        if (pk.alternative[i].copies[0] === c) begin
          resolve(pk, i);
          break;
        end
      if (pk.chosen < 0) begin
        for (int i = 0; i < pk.alternative.size(); i++)
          fail($sformatf("first copy of packet %0d (list %0d) %s, version %0d expects %s", pk.id, pk.list,
                         copy_text(c), i, copy_text(pk.alternative[i].copies[0])));
        void'(pending_q[cls].pop_front());
        return;
      end
    end
    w = pk.alternative[pk.chosen];
    if (c !== w.copies[pk.next_copy]) begin
      fail($sformatf("copy %0d of packet %0d (class %0d list %0d): got %s expected %s", pk.next_copy,
                     pk.id, cls, pk.list, copy_text(c), copy_text(w.copies[pk.next_copy])));
    end
    if (latency_checks && pk.next_copy == 0) begin
      latency = (cyc - 1) - pk.accept_edge;
      if (latency > worst_copy_latency) worst_copy_latency = latency;
      if (latency > 7) fail($sformatf("first copy %0d cycles after acceptance (limit 7)", latency));
    end
    pk.next_copy++;
    if (pk.next_copy == w.copies.size()) begin
      void'(pending_q[cls].pop_front());
      count_correct(desc_head(pk.desc), desc_segments(pk.desc), w.total - w.sent, -1);
    end

    queue = copy_queue(c);
    if (queue >= credit_queues) begin
      fail($sformatf("copy sent to queue %0d at or above CREDIT_QUEUES", queue));
      return;
    end
    credit_debit(queue, copy_segments(c));
    ceiling = credit_limit[queue];
    if (cyc <= ceiling_until[queue] && ceiling_value[queue] > ceiling) ceiling = ceiling_value[queue];
    if (outstanding[queue] > ceiling)
      fail($sformatf("queue %0d overdrawn: %0d segments outstanding, limit %0d", queue, outstanding[queue],
                     ceiling));
    t.due = cyc + tx_delay;
    t.copy = c;
    transmit_q.push_back(t);
  endfunction

  function automatic void take_free(int p);
    int latency;
    if (!free_due[p]) begin
      fail($sformatf("pointer %0d freed while its count is %0d (early or repeated free)", p,
                     count_model[p]));
      return;
    end
    free_due[p] = 0;
    free_due_total--;
    if (latency_checks && free_due_edge[p] >= 0) begin
      latency = (cyc - 1) - free_due_edge[p];
      if (latency > worst_free_latency) worst_free_latency = latency;
      if (latency > 5) fail($sformatf("pointer %0d freed %0d cycles after its last decrement (limit 5)", p,
                                      latency));
    end
    if (owned[p]) begin
      owned[p] = 0;
      owned_total--;
      pool.push_back(p);
    end
  endfunction

  // mid-cycle samples and output checks
  logic last_copy_valid = 0;
  logic last_copy_taken = 0;
  logic [127:0] last_copy_data;
  logic last_free_valid = 0;
  logic last_free_taken = 0;
  logic [11:0] last_free_ptr;

  always @(negedge core_clk) begin
    s_desc_ready = desc_ready;
    s_copy_valid = copy_valid;
    s_copy_data = copy_data;
    s_dec_ready = dec_ready;
    s_free_valid = free_valid;
    s_free_ptr = free_ptr;

    if (core_gated(cyc)) begin
      assert (desc_ready === 1'b0 && dec_ready === 1'b0 && copy_valid === 1'b0 && free_valid === 1'b0)
      else fail($sformatf("handshake open during core reset: desc_ready=%b dec_ready=%b copy_valid=%b free_valid=%b",
                          desc_ready, dec_ready, copy_valid, free_valid));
    end else if (core_reset_done && core_rst_n === 1'b1) begin
      assert (!$isunknown({desc_ready, dec_ready, copy_valid, free_valid}))
      else fail("unknown handshake output after reset");
      if (copy_valid === 1'b1)
        assert (!$isunknown(copy_data)) else fail("unknown copy_data while copy_valid");
      if (free_valid === 1'b1)
        assert (!$isunknown(free_ptr)) else fail("unknown free_ptr while free_valid");

      // a sender keeps valid and data until the transfer
      if (last_copy_valid && !last_copy_taken && !core_gated(cyc - 1))
        assert (copy_valid === 1'b1 && copy_data === last_copy_data)
        else fail("copy_valid or copy_data changed before the transfer");
      if (last_free_valid && !last_free_taken && !core_gated(cyc - 1))
        assert (free_valid === 1'b1 && free_ptr === last_free_ptr)
        else fail("free_valid or free_ptr changed before the transfer");
    end
    last_copy_valid = copy_valid === 1'b1;
    last_copy_taken = copy_ready;
    last_copy_data = copy_data;
    last_free_valid = free_valid === 1'b1;
    last_free_taken = free_ready;
    last_free_ptr = free_ptr;
  end

  always @(negedge apb_clk) begin
    s_pready = apb_pready;
    s_pslverr = apb_pslverr;
    s_prdata = apb_prdata;
    if (apb_gated(acyc)) begin
      assert (apb_pready === 1'b0) else fail("apb_pready high during APB reset");
    end else if (apb_fall_seen && apb_rst_n === 1'b1 && acyc > apb_rise_edge + 4) begin
      assert (!$isunknown(apb_pready)) else fail("unknown apb_pready after reset");
      if (apb_pready === 1'b1 && apb_psel && apb_penable) begin
        assert (!$isunknown(apb_pslverr)) else fail("unknown apb_pslverr");
        if (!apb_pwrite) assert (!$isunknown(apb_prdata)) else fail("unknown apb_prdata");
      end
    end
  end

  always @(posedge apb_clk) acyc++;

  // reset edges
  always @(negedge core_rst_n) begin
    core_fall_seen = 1;
    core_fall_edge = cyc;
    core_in_reset = 1;
  end

  // A release on an edge counts as one just before it; the edge's number is the clock process's.
  always @(posedge core_rst_n) begin
    if (core_fall_seen) begin
      core_rise_edge = core_release_edge == core_edges ? core_release_edge - 1 : cyc;
      core_in_reset = 0;
      core_reset_done = 1;
      core_side_flush();
    end
  end

  always @(negedge apb_rst_n) begin
    apb_fall_seen = 1;
    apb_fall_edge = acyc;
  end

  always @(posedge apb_rst_n) begin
    if (apb_fall_seen) begin
      apb_rise_edge = acyc;
    end
  end

  // core side: transfers at this edge, then the next cycle's inputs
  always @(posedge core_clk) begin
    bit desc_transfer;
    bit copy_transfer;
    bit dec_transfer;
    bit free_transfer;
    bit judged;
    transmit_t t;
    return_t r;
    int head;
    int list;

    cyc++;
    if (cyc > watchdog_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", watchdog_cycles));
      $display("BENCH FAIL %s watchdog", test_name);
      $finish;
    end

    desc_transfer = desc_valid && s_desc_ready === 1'b1;
    copy_transfer = s_copy_valid === 1'b1 && copy_ready;
    dec_transfer = dec_valid && s_dec_ready === 1'b1;
    if (dec_valid && !dec_transfer) decs_refused++;
    free_transfer = s_free_valid === 1'b1 && free_ready;

    if (core_gated(cyc - 1) && (desc_transfer || copy_transfer || dec_transfer || free_transfer))
      fail("transfer completed while the core is in reset");

    judged = core_reset_done && !core_in_reset && cyc > core_rise_edge + 1;

    if (desc_transfer) begin
      if (judged) accept_descriptor(desc_data);
      desc_valid <= 1'b0;
    end
    if (copy_transfer && judged) take_copy(s_copy_data);
    if (dec_transfer) begin
      decs_taken++;
      if (judged) void'(count_decrement(int'(dec_ptr), cyc));
      dec_valid <= 1'b0;
    end
    if (free_transfer && judged) take_free(int'(s_free_ptr));
    if (credit_valid && judged) begin
      credit_return(int'(credit_queue), int'(credit_segments), credit_queues);
      if (credit_queue < QUEUE_SPACE) last_return_edge[credit_queue] = cyc;
    end
    if (window_on) begin
      window_cycles++;
      if (copy_transfer && copy_queue(s_copy_data) == window_queue) window_copies++;
      if (credit_valid && credit_queue == window_queue && credit_segments != 0) window_returns++;
    end

    // egress transmits, then decrements and returns credit
    while (transmit_q.size() > 0 && transmit_q[0].due <= cyc) begin
      t = transmit_q.pop_front();
      for (int i = 0; i < copy_segments(t.copy); i++)
        if (copy_head(t.copy) == jump_head) dec_q.push_front((copy_head(t.copy) + i) % POINTERS);
        else dec_q.push_back((copy_head(t.copy) + i) % POINTERS);
      decs_due += copy_segments(t.copy);
      if (!auto_return_off[copy_queue(t.copy)]) begin
        r.due = cyc + return_delay;
        r.queue = copy_queue(t.copy);
        r.segments = copy_segments(t.copy);
        return_q.push_back(r);
      end
    end

    // generator
    if (gen_on && desc_q.size() < 2 && !core_in_reset && owned_total < gen_pointer_cap && dec_q.size() < 96) begin
      list = gen_lists[rnd(gen_lists.size())];
      void'(offer(list, gen_classes[rnd(gen_classes.size())], rnd_range(gen_segments_min, gen_segments_max),
                  gen_alloc_mode));
    end

    // scheduled descriptors queue behind desc_ready and still count as offered
    if (line_on && !core_in_reset && cyc % 3 < line_due) begin
      descs_due++;
      if (offer(gen_lists[rnd(gen_lists.size())], rnd(4), 1, 1) < 0)
        fail("bench: no free pointer for a scheduled descriptor");
    end

    // descriptor
    if (!desc_valid || desc_transfer) begin
      if (desc_q.size() > 0) begin
        desc_valid <= 1'b1;
        desc_data <= desc_q.pop_front();
      end
    end

    // decrement
    if (!dec_valid || dec_transfer) begin
      if (dec_enable && dec_q.size() > 0) begin
        dec_valid <= 1'b1;
        dec_ptr <= 12'(dec_q.pop_front());
      end
    end

    // credit return
    credit_valid <= 1'b0;
    if (manual_return_q.size() > 0) begin
      r = manual_return_q.pop_front();
      credit_valid <= 1'b1;
      credit_queue <= 7'(r.queue);
      credit_segments <= 8'(r.segments);
    end else if (return_q.size() > 0 && return_q[0].due <= cyc) begin
      r = return_q.pop_front();
      while (return_q.size() > 0 && return_q[0].due <= cyc && return_q[0].queue == r.queue &&
             r.segments + return_q[0].segments <= 255)
        r.segments += return_q.pop_front().segments;
      credit_valid <= 1'b1;
      credit_queue <= 7'(r.queue);
      credit_segments <= 8'(r.segments);
    end

    copy_ready <= rnd(100) < copy_ready_pct;
    free_ready <= rnd(100) < free_ready_pct;
  end

  // waits
  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic apb_cycles(int n);
    repeat (n) @(posedge apb_clk);
  endtask

  function automatic bit apb_domain(logic [11:0] address, bit write);
    case (address)
      REG_ID, REG_CONFIG, REG_ENTRY_INDEX, REG_ENTRY_DATA0, REG_COPY_INDEX, REG_COPY_DATA0, REG_COPY_DATA1,
      REG_COPY_DATA2, REG_QUEUE_INDEX: return 1;
      REG_ENTRY_DATA1, REG_COPY_DATA3: return !write;
      default: return 0;
    endcase
  endfunction

  // APB requester; inputs change a skew after the edge, so that no simulator sees them on that edge
  localparam real APB_SKEW_NS = 1.0;
  realtime apb_free_time = -1.0;
  bit apb_busy = 0;
  bit apb_last_aborted;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    int start_edge;
    if (apb_busy) fail("bench: two processes share the APB port");
    apb_busy = 1;
    apb_last_aborted = 0;
    rdata = '0;
    error = 0;
    if ($realtime != apb_free_time) begin
      @(posedge apb_clk);
      #(APB_SKEW_NS);
    end
    while (apb_rst_n !== 1'b1) begin
      @(posedge apb_clk);
      #(APB_SKEW_NS);
    end
    start_edge = acyc;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_rst_n !== 1'b1) begin
        apb_last_aborted = 1;
        break;
      end
      if (s_pready === 1'b1) break;
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        break;
      end
    end
    rdata = s_prdata;
    error = s_pslverr === 1'b1;
    if (apb_domain(address, write) && !apb_last_aborted && start_edge > apb_rise_edge + 5 && waits != 0)
      fail($sformatf("APB-domain register 0x%03h took %0d wait states", address, waits));
    #(APB_SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_time = $realtime;
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    apb_access(1, address, data, rdata, error);
    if (!apb_last_aborted && error != expect_error)
      fail($sformatf("APB write 0x%08h to 0x%03h: PSLVERR %0d, expected %0d", data, address, error,
                     expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, '0, data, error);
    if (!apb_last_aborted && error) fail($sformatf("APB read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  // list writes through the staging registers, one index write for each run of locations
  bit entry_dirty[ENTRIES];
  bit word_dirty[RECORDS / 2];
  int entry_alloc = 256;
  int record_alloc = 0;

  function automatic void put_entry(int index, logic [63:0] e);
    entry_image[index] = e;
    entry_dirty[index] = 1;
  endfunction

  function automatic void put_record(int index, logic [63:0] r);
    record_image[index] = r;
    word_dirty[index / 2] = 1;
  endfunction

  task automatic write_entry_run(int first, int last);
    apb_write(REG_ENTRY_INDEX, first);
    for (int i = first; i <= last; i++) begin
      apb_write(REG_ENTRY_DATA0, entry_image[i][31:0]);
      apb_write(REG_ENTRY_DATA1, entry_image[i][63:32]);
      entry_dirty[i] = 0;
    end
  endtask

  task automatic flush_lists();
    int first;
    first = -1;
    for (int w = 0; w <= RECORDS / 2; w++) begin
      if (w < RECORDS / 2 && word_dirty[w]) begin
        if (first < 0) begin
          first = w;
          apb_write(REG_COPY_INDEX, w);
        end
        apb_write(REG_COPY_DATA0, record_image[2 * w][31:0]);
        apb_write(REG_COPY_DATA1, record_image[2 * w][63:32]);
        apb_write(REG_COPY_DATA2, record_image[2 * w + 1][31:0]);
        apb_write(REG_COPY_DATA3, record_image[2 * w + 1][63:32]);
        word_dirty[w] = 0;
      end else begin
        first = -1;
      end
    end
    // linked entries before head entries, so that a head never points at an unwritten entry
    for (int pass = 0; pass < 2; pass++) begin
      first = -1;
      for (int i = 0; i <= ENTRIES; i++) begin
        if (i < ENTRIES && entry_dirty[i] && (entry_is_head(entry_image[i]) == pass)) begin
          if (first < 0) first = i;
        end else if (first >= 0) begin
          write_entry_run(first, i - 1);
          first = -1;
        end
      end
    end
  endtask

  // a list of `copies` records split over up to three interfaces, queues from low to high
  function automatic void make_list(int head, int copies, int queue_low, int queue_high, int total = -1);
    int interfaces;
    int per[$];
    int entry;
    int next_entry;
    int left;
    int record;
    interfaces = copies < 3 ? rnd_range(1, copies) : rnd_range(1, 3);
    left = copies;
    for (int i = 0; i < interfaces; i++) begin
      per.push_back(i == interfaces - 1 ? left : rnd_range(1, left - (interfaces - 1 - i)));
      left -= per[i];
    end
    entry = head;
    for (int i = 0; i < interfaces; i++) begin
      next_entry = 0;
      if (i < interfaces - 1) begin
        next_entry = entry_alloc;
        entry_alloc++;
      end
      put_entry(entry, make_entry(next_entry, i == interfaces - 1, i == 0, record_alloc,
                                  i == 0 ? (total < 0 ? copies : total) : 0, rnd(4096)));
      for (int k = 0; k < per[i]; k++) begin
        record = record_alloc;
        record_alloc++;
        put_record(record, make_record(record + 1, k == per[i] - 1, rnd(2), rnd_range(queue_low, queue_high),
                                       rnd(1 << 21)));
      end
      entry = next_entry;
    end
  endfunction

  // credit limits
  task automatic set_limit(int queue, int value, bit expect_refused = 0);
    logic [31:0] rdata;
    bit error;
    int old;
    apb_write(REG_QUEUE_INDEX, queue);
    if (queue < QUEUE_SPACE) begin
      old = credit_limit[queue];
      if (value > old) begin
        ceiling_value[queue] = value;
        ceiling_until[queue] = 1 << 30;
      end
    end
    apb_access(1, REG_QUEUE_LIMIT, value, rdata, error);
    if (error != expect_refused)
      fail($sformatf("limit %0d for queue %0d: PSLVERR %0d, expected %0d", value, queue, error,
                     expect_refused));
    if (!error && queue < credit_queues) begin
      void'(credit_limit_write(queue, value, credit_queues));
      if (value < old) begin
        // copies already debited at the old limit may still leave
        ceiling_value[queue] = old;
        ceiling_until[queue] = cyc + 20;
      end else begin
        ceiling_until[queue] = -1;
      end
    end else if (queue < QUEUE_SPACE) begin
      ceiling_until[queue] = -1;
    end
  endtask

  task automatic set_limits(int low, int high, int value);
    for (int q = low; q <= high; q++) set_limit(q, value);
  endtask

  task automatic check_credit(int queue, int expected);
    logic [31:0] data;
    apb_write(REG_QUEUE_INDEX, queue);
    apb_read(REG_QUEUE_CREDIT, data);
    if ($signed(data) != expected)
      fail($sformatf("QUEUE_CREDIT of queue %0d reads %0d, expected %0d", queue, $signed(data), expected));
  endtask

  task automatic check_limit(int queue, int expected);
    logic [31:0] data;
    apb_write(REG_QUEUE_INDEX, queue);
    apb_read(REG_QUEUE_LIMIT, data);
    if (data != expected)
      fail($sformatf("QUEUE_LIMIT of queue %0d reads %0d, expected %0d", queue, data, expected));
  endtask

  task automatic check_errors(string where);
    logic [31:0] data;
    for (int i = 0; i < ERRORS; i++) begin
      apb_read(REG_ERR_BASE + 12'(4 * i), data);
      if (data !== 32'(error_model[i]))
        fail($sformatf("%s: %s reads %0d, expected %0d", where, err_name(i), data, error_model[i]));
    end
  endtask

  task automatic clear_errors();
    for (int i = 0; i < ERRORS; i++) apb_write(REG_ERR_BASE + 12'(4 * i), 32'hFFFF_FFFF);
    error_clear_all();
    check_errors("after clearing");
  endtask

  function automatic int pending_total();
    int n;
    n = 0;
    for (int c = 0; c < 4; c++) n += pending_q[c].size();
    return n;
  endfunction

  function automatic bit idle();
    return desc_q.size() == 0 && !desc_valid && pending_total() == 0 && transmit_q.size() == 0 &&
           dec_q.size() == 0 && !dec_valid && free_due_total == 0 && owned_total == 0 &&
           return_q.size() == 0 && manual_return_q.size() == 0;
  endfunction

  task automatic drain(int limit, string where);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles: %0d descriptors queued, %0d packets with copies due (classes %0d %0d %0d %0d), %0d decrements, %0d frees due, %0d pointers held",
                       where, limit, desc_q.size() + desc_valid, pending_total(), pending_q[0].size(),
                       pending_q[1].size(), pending_q[2].size(), pending_q[3].size(),
                       dec_q.size() + dec_valid, free_due_total, owned_total));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic wait_copies(int cls, int count, int limit, string where);
    int waited;
    waited = 0;
    while (copies_in_class[cls] < count) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("%s: class %0d copies %0d of %0d after %0d cycles", where, cls, copies_in_class[cls],
                       count, limit));
        return;
      end
    end
  endtask

  task automatic offer_wait(int list, int cls, int segments, int mode = 0);
    while (offer(list, cls, segments, mode) < 0) @(posedge core_clk);
  endtask

  // Resets. A pulse lasts at least its length and ends at a stated place: a core reset a quarter of
  // the period after a core rising edge, an APB reset 2.5 ns after an APB rising edge (the middle of
  // its high phase), and both resets together at the first quarter or three-quarter point of a core
  // period that lies at least EDGE_CLEAR_NS from every edge of the APB clock. None of them then
  // falls on an edge of the clock that it is released into, at any core period.
  localparam real CORE_RELEASE_PHASE = 0.25;
  localparam real APB_RELEASE_NS = 2.5;
  localparam real EDGE_CLEAR_NS = 0.1;

  task automatic core_release_wait();
    @(posedge core_clk);
    #(CORE_RELEASE_PHASE * core_period_seen);
  endtask

  task automatic apb_release_wait();
    @(posedge apb_clk);
    #(APB_RELEASE_NS);
  endtask

  // distance from a coming time to the nearest edge of the APB clock, while no edge is being placed
  function automatic realtime apb_edge_distance(realtime t);
    realtime d;
    d = t - apb_edge_time;
    d = d - APB_HALF_NS * $floor(d / APB_HALF_NS);
    return d < APB_HALF_NS - d ? d : APB_HALF_NS - d;
  endfunction

  task automatic both_release_wait();
    realtime t;
    int tried;
    if (apb_place_ns >= 0.0) fail("bench: both resets released while an APB edge is being placed");
    tried = 0;
    forever begin
      @(posedge core_clk);
      t = -1.0;
      for (int k = 0; k < 2 && t < 0.0; k++)
        if (apb_edge_distance($realtime + (0.25 + 0.5 * k) * core_period_seen) >= EDGE_CLEAR_NS)
          t = $realtime + (0.25 + 0.5 * k) * core_period_seen;
      if (t >= 0.0) begin
        #(t - $realtime);
        break;
      end
      tried++;
      if (tried > 100) begin
        fail("bench: no release of both resets away from the edges of both clocks");
        break;
      end
    end
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_release_wait();
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(length_ns);
    apb_release_wait();
    apb_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length_ns);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(length_ns);
    both_release_wait();
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  // A core reset released on a core rising edge, by the core clock's own process. The block may take
  // the release on that edge or on the next one. The bench's reset windows count from the earlier,
  // and the case checks that the handshakes open on one of the two.
  task automatic core_reset_pulse_on_edge(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_release_on_edge = 1;
    wait (core_rst_n === 1'b1);
  endtask

  task automatic read_config();
    logic [31:0] data;
    apb_read(REG_CONFIG, data);
    if (data[31:7] != 0 || data[6:0] < 48 || data[6:0] > 80)
      fail($sformatf("CONFIG reads 0x%08h, CREDIT_QUEUES outside 48 to 80", data));
    else
      credit_queues = int'(data[6:0]);
  endtask

  // common set-up: lists at heads 0 to n-1 with 2 to 6 copies each
  task automatic traffic_lists(int count, int min_copies, int max_copies, int queue_low, int queue_high);
    for (int l = 0; l < count; l++) make_list(l, rnd_range(min_copies, max_copies), queue_low, queue_high);
    flush_lists();
  endtask

  function automatic void generator(int list_low, int list_high, int class_mask, int segments_min,
                                    int segments_max, int mode);
    gen_lists.delete();
    gen_classes.delete();
    for (int l = list_low; l <= list_high; l++) gen_lists.push_back(l);
    for (int c = 0; c < 4; c++) if (class_mask[c]) gen_classes.push_back(c);
    gen_segments_min = segments_min;
    gen_segments_max = segments_max;
    gen_alloc_mode = mode;
    gen_on = 1;
  endfunction

  function automatic string percent(int count, int window);
    return $sformatf("%0.3f", 100.0 * count / window);
  endfunction

  // throughput with multicast of 2 to 6 copies
  task automatic test_workload();
    int copies_start;
    int decs_start;
    set_limits(0, 15, 4096);
    traffic_lists(10, 2, 6, 0, 15);
    // all four classes
    generator(0, 9, 4'b1111, 1, 1, 0);
    cycles(1500);
    copies_start = copies_taken;
    decs_start = decs_taken;
    cycles(10000);
    $display("FIGURE copy_rate_pct %s", percent(copies_taken - copies_start, 10000));
    $display("FIGURE dec_rate_pct %s", percent(decs_taken - decs_start, 10000));
    gen_on = 0;
    drain(3000, "workload");
  endtask

  // one copy per descriptor at random and at aligned heads
  task automatic test_stress();
    int copies_start;
    int decs_start;
    watchdog_cycles = 160000;
    set_limits(0, 15, 4096);
    traffic_lists(4, 1, 1, 0, 15);
    generator(0, 3, 4'b1111, 1, 1, 1);
    cycles(800);
    copies_start = copies_taken;
    decs_start = decs_taken;
    cycles(100000);
    $display("FIGURE copy_rate_stress_pct %s", percent(copies_taken - copies_start, 100000));
    $display("FIGURE dec_rate_stress_pct %s", percent(decs_taken - decs_start, 100000));

    generator(0, 3, 4'b1111, 1, 1, 2);
    cycles(500);
    copies_start = copies_taken;
    decs_start = decs_taken;
    cycles(40000);
    $display("FIGURE copy_rate_aligned_pct %s", percent(copies_taken - copies_start, 40000));
    $display("FIGURE dec_rate_aligned_pct %s", percent(decs_taken - decs_start, 40000));
    gen_on = 0;
    drain(3000, "stress");
  endtask

  // one-copy lists at the minimum-size packet rate of the port, two descriptors due in every three cycles
  task automatic test_line_rate();
    localparam int WINDOW = 12000;
    int descs_start;
    int copies_start;
    int decs_start;
    int decs_due_start;
    void'($value$plusargs("line_due=%d", line_due));
    set_limits(0, 15, 4096);
    traffic_lists(4, 1, 1, 0, 15);
    gen_lists.delete();
    for (int l = 0; l < 4; l++) gen_lists.push_back(l);
    line_on = 1;
    cycles(1000);

    // counters are read between edges, away from the updates
    @(negedge core_clk);
    descs_start = descs_due;
    copies_start = copies_taken;
    decs_start = decs_taken;
    decs_due_start = decs_due;
    repeat (WINDOW) @(negedge core_clk);
    if (descs_due - descs_start != WINDOW / 3 * line_due)
      fail($sformatf("bench: %0d descriptors fell due in %0d cycles, expected %0d", descs_due - descs_start,
                     WINDOW, WINDOW / 3 * line_due));
    $display("descriptors due %0d, copies %0d, decrements due %0d, taken %0d, descriptors waiting %0d",
             descs_due - descs_start, copies_taken - copies_start, decs_due - decs_due_start,
             decs_taken - decs_start, desc_q.size());
    $display("FIGURE copy_rate_line_pct %s", percent(copies_taken - copies_start, descs_due - descs_start));
    $display("FIGURE dec_rate_line_pct %s", percent(decs_taken - decs_start, decs_due - decs_due_start));
    line_on = 0;
    drain(20000, "line rate");
  endtask

  // first copy and freed pointer on an idle block
  task automatic test_latency();
    set_limits(0, 3, 1000);
    make_list(0, 1, 0, 3);
    make_list(1, 2, 0, 3);
    make_list(2, 3, 0, 3);
    make_list(3, 1, 0, 3);
    flush_lists();
    tx_delay = 1;
    latency_checks = 1;
    for (int i = 0; i < 16; i++) begin
      offer_wait(i % 4, (i / 4) % 4, i % 5 == 4 ? 3 : 1);
      drain(300, "latency sample");
      cycles(rnd(3));
    end
    latency_checks = 0;
    $display("FIGURE first_copy_latency_cycles %0d", worst_copy_latency);
    $display("FIGURE free_latency_cycles %0d", worst_free_latency);
  endtask

  // descriptors of one class offered in every cycle or every second cycle until desc_ready stays 0 for
  // 60 cycles. The count includes `already` descriptors of the class accepted before.
  task automatic fill_held_class(int list, int cls, bit every_cycle, int already, int expected, string shape,
                                 output int accepted, output int waiting);
    int start;
    int low_cycles;
    int offered;
    start = descs_taken;
    low_cycles = 0;
    offered = 0;
    while (low_cycles < 60 && offered < 40) begin
      @(negedge core_clk);
      if (desc_q.size() == 0 && (every_cycle || !desc_valid)) begin
        void'(offer(list, cls, 1, 0));
        offered++;
      end
      low_cycles = (desc_valid && s_desc_ready === 1'b0) ? low_cycles + 1 : 0;
    end
    accepted = already + descs_taken - start;
    waiting = desc_q.size() + desc_valid;
    $display("class %0d descriptors accepted before desc_ready stayed 0 (%s): %0d", cls, shape, accepted);
    if (low_cycles < 60) fail($sformatf("desc_ready never fell with class %0d stalled on credit (%s)", cls, shape));
    else if (accepted != expected)
      fail($sformatf("desc_ready fell after %0d class %0d descriptors (%s), expected %0d", accepted, cls, shape,
                     expected));
  endtask

  // credit: held copies, full queues, returns and limit writes
  task automatic test_credit();
    int start;
    int accepted;
    int waiting;
    int earlier;
    logic [31:0] data;

    set_limits(0, 3, 2048);
    set_limit(5, 63);
    auto_return_off[5] = 1;
    auto_return_off[9] = 1;
    auto_return_off[10] = 1;
    record_alloc = 20;
    for (int k = 0; k < 3; k++)
      put_record(k, make_record(k + 1, k == 2, k[0], 5, 100 + k));
    put_entry(0, make_entry(0, 1, 1, 0, 3, 77));
    make_list(1, 2, 0, 3);
    put_record(10, make_record(0, 1, 1, 7, 555));
    put_entry(2, make_entry(0, 1, 1, 10, 1, 88));
    put_record(12, make_record(13, 0, 0, 10, 900));
    put_record(13, make_record(0, 1, 1, 10, 901));
    put_entry(3, make_entry(0, 1, 1, 12, 2, 99));
    flush_lists();

    // three records held by credit for one copy
    offer_wait(0, 1, 63, 1);
    wait_copies(1, 1, 200, "first held copy");
    cycles(80);
    if (copies_in_class[1] != 1)
      fail($sformatf("%0d copies left for a queue with credit for one", copies_in_class[1]));
    check_credit(5, 0);
    for (int k = 2; k <= 3; k++) begin
      manual_return_q.push_back(return_t'{0, 5, 63});
      wait_copies(1, k, 100, "copy after credit return");
      if (last_copy_edge[1] - 1 - last_return_edge[5] > 3)
        fail($sformatf("copy valid %0d cycles after the credit return (limit 3)",
                       last_copy_edge[1] - 1 - last_return_edge[5]));
    end
    cycles(40);
    if (copies_in_class[1] != 3) fail("held copies lost or doubled");

    // full rate once the credit covers the whole list
    manual_return_q.push_back(return_t'{0, 5, 63});
    cycles(10);
    set_limit(5, 189);
    check_credit(5, 189);
    offer_wait(0, 1, 63, 1);
    wait_copies(1, 6, 200, "three copies at full rate");
    cycles(2);
    if (copy_edge_log.size() < 3 || copy_edge_log[$] - copy_edge_log[$-2] != 2)
      fail("three copies with credit did not leave in three successive cycles");
    check_credit(5, 0);
    for (int k = 0; k < 3; k++) manual_return_q.push_back(return_t'{0, 5, 63});
    cycles(10);
    check_credit(5, 189);

    // class 3 stalls on a queue with no limit until its class queue fills
    for (int k = 0; k < 4; k++) offer_wait(1, 0, 1);
    wait_copies(0, 4, 2000, "class 0 before the stall");
    fill_held_class(2, 3, 0, 0, HELD_EVERY_SECOND, "one record, every second cycle", accepted, waiting);
    if (copies_in_class[3] != 0) fail("class 3 copy left with no limit written");
    void'(offer(1, 0, 1, 0));
    earlier = copies_in_class[0];
    cycles(100);
    if (copies_in_class[0] != earlier) fail("class 0 copy passed a full class queue at the port");
    set_limit(7, 1000);
    wait_copies(3, accepted + 1, 3000, "class 3 after the limit write");
    wait_copies(0, earlier + 1, 3000, "class 0 after the stall");
    for (int k = 0; k < 4; k++) offer_wait(1, 0, 1);
    drain(3000, "credit stall");

    // descriptors held by a class stalled on credit, by list shape and offer rate
    put_record(40, make_record(0, 1, 0, 14, 4000));
    put_entry(6, make_entry(0, 1, 1, 40, 1, 66));
    for (int k = 0; k < 8; k++) begin
      put_record(41 + k, make_record(0, 1, k[0], 15, 4001 + k));
      put_entry(k == 0 ? 7 : 329 + k, make_entry(330 + k, k == 7, k == 0, 41 + k, k == 0 ? 8 : 0, 70 + k));
    end
    put_record(49, make_record(0, 1, 1, 16, 4009));
    put_entry(8, make_entry(0, 1, 1, 49, 1, 88));
    for (int k = 0; k < 40; k++) put_record(50 + k, make_record(51 + k, k == 39, 0, 1, 4100 + k));
    put_entry(9, make_entry(0, 1, 1, 50, 40, 99));
    flush_lists();

    earlier = copies_in_class[3];
    fill_held_class(6, 3, 1, 0, HELD_EVERY_CYCLE, "one record, every cycle", accepted, waiting);
    set_limit(14, 1000);
    wait_copies(3, earlier + accepted + waiting, 3000, "class 3 after the every-cycle fill");
    drain(3000, "every-cycle fill");

    earlier = copies_in_class[1];
    fill_held_class(7, 1, 0, 0, 6, "eight entries of one record", accepted, waiting);
    set_limit(15, 1000);
    wait_copies(1, earlier + 8 * (accepted + waiting), 3000, "class 1 after the long-list fill");
    drain(3000, "long-list fill");

    // a class 0 walk holds level 2 while two class 3 walks queue behind it, so level 2 then starts
    // both in successive cycles and the third pending slot fills
    earlier = copies_in_class[3];
    @(negedge core_clk);
    void'(offer(8, 3, 1, 0));
    cycles(30);
    start = copies_in_class[0];
    @(negedge core_clk);
    void'(offer(9, 0, 1, 0));
    wait_copies(0, start + 2, 200, "class 0 walk ahead of the fill");
    fill_held_class(8, 3, 1, 1, HELD_BEHIND_WALK, "one record behind a class 0 walk", accepted, waiting);
    set_limit(16, 1000);
    wait_copies(3, earlier + accepted + waiting, 3000, "class 3 after the fill behind class 0");
    drain(3000, "fill behind class 0");

    // returns beyond the limit and to queues at or above CREDIT_QUEUES
    set_limit(9, 100);
    manual_return_q.push_back(return_t'{0, 9, 10});
    manual_return_q.push_back(return_t'{0, credit_queues, 5});
    manual_return_q.push_back(return_t'{0, 100, 5});
    manual_return_q.push_back(return_t'{0, 127, 1});
    manual_return_q.push_back(return_t'{0, 9, 0});
    cycles(10);
    check_credit(9, 100);
    check_errors("after over-returns");

    // limit writes add the difference to the credit
    set_limit(10, 100);
    offer_wait(3, 2, 40, 1);
    wait_copies(2, 2, 200, "two copies of 40 segments");
    cycles(5);
    check_credit(10, 20);
    set_limit(10, 150);
    check_credit(10, 70);
    offer_wait(3, 2, 40, 1);
    wait_copies(2, 3, 200, "third copy after the raise");
    cycles(60);
    if (copies_in_class[2] != 3) fail("copy left without credit after a limit raise");
    check_credit(10, 30);
    set_limit(10, 80);
    check_credit(10, -40);
    apb_read(REG_QUEUE_CREDIT, data);
    if (data !== 32'hFFFF_FFD8) fail($sformatf("negative credit reads 0x%08h, not sign-extended", data));
    manual_return_q.push_back(return_t'{0, 10, 40});
    cycles(60);
    if (copies_in_class[2] != 3) fail("copy left on a negative or short credit");
    manual_return_q.push_back(return_t'{0, 10, 40});
    wait_copies(2, 4, 200, "copy after the credit recovered");
    cycles(5);
    check_credit(10, 0);
    manual_return_q.push_back(return_t'{0, 10, 80});
    cycles(10);
    check_credit(10, 80);

    // limit writes meeting debits and returns on a busy queue
    gen_on = 0;
    drain(2000, "before limit churn");
    put_record(30, make_record(31, 0, 0, 12, 3000));
    put_record(31, make_record(0, 1, 1, 12, 3001));
    put_entry(4, make_entry(0, 1, 1, 30, 2, 44));
    flush_lists();
    set_limit(12, 400);
    generator(4, 4, 4'b0010, 1, 8, 1);
    for (int k = 0; k < 16; k++) begin
      cycles(rnd_range(20, 80));
      set_limit(12, rnd_range(63, 900));
    end
    gen_on = 0;
    drain(3000, "limit churn");
    check_credit(12, credit_limit[12]);

    // every queue held at its own limit by late returns, each fed by all four classes
    return_delay = 300;
    foreach (auto_return_off[q]) auto_return_off[q] = 0;
    for (int q = 0; q < credit_queues; q++) set_limit(q, 63 + (q * 5) % 32);
    for (int l = 0; l < 16; l++) begin
      for (int k = 0; k < 4; k++)
        put_record(700 + 4 * l + k, make_record(701 + 4 * l + k, k == 3, k[0], (4 * l + k) % credit_queues,
                                                 9000 + 4 * l + k));
      put_entry(100 + l, make_entry(0, 1, 1, 700 + 4 * l, 4, 100 + l));
    end
    flush_lists();
    for (int k = 0; k < 64; k++) begin
      offer_wait(100 + k % 16, (k / 16) % 4, k % 4 == 0 ? rnd_range(33, 63) : rnd_range(2, 10), 1);
      if (k % 16 == 15) cycles(100);
    end
    drain(8000, "every queue at its limit");
    for (int q = 0; q < credit_queues; q++) check_credit(q, credit_value[q]);
    return_delay = 20;
    set_limits(0, 15, 2048);

    // debits, returns and limit writes on one queue in the same cycles
    auto_return_off[13] = 1;
    set_limit(13, 4096);
    record_alloc = 200;
    make_list(5, 60, 13, 13);
    flush_lists();
    for (int k = 0; k < 6; k++) void'(offer(5, 0, 1, 1));
    cycles(150);
    for (int k = 0; k < 200; k++) manual_return_q.push_back(return_t'{0, 13, 1});
    cycles(10);
    for (int k = 0; k < 2; k++) begin
      window_queue = 13;
      window_cycles = 0;
      window_copies = 0;
      window_returns = 0;
      window_on = 1;
      set_limit(13, k == 0 ? 5000 : 4500);
      cycles(3);
      window_on = 0;
      $display("limit write %0d on queue 13: %0d cycles, %0d with a copy, %0d with a return", k, window_cycles,
               window_copies, window_returns);
      if (window_returns != window_cycles || window_copies < window_cycles - 3)
        fail("bench: limit write not surrounded by a debit and a return in every cycle");
    end
    drain(3000, "limit writes among debits and returns");
    while (outstanding[13] > 0) begin
      manual_return_q.push_back(return_t'{0, 13, outstanding[13] > 255 ? 255 : outstanding[13]});
      cycles(2);
    end
    cycles(6);
    check_credit(13, 4500);
    check_errors("after limit writes among debits and returns");

    // refused limits
    set_limit(11, 62, 1);
    check_limit(11, credit_limit[11]);
    set_limit(11, 63);
    check_limit(11, 63);
    set_limit(11, 0, 1);
    check_limit(11, 63);
    set_limit(11, 24'hFF_FFFF);
    check_credit(11, 24'hFF_FFFF);
    set_limit(credit_queues, 500, 1);
    check_limit(credit_queues, 0);
    set_limit(127, 500, 1);
    check_limit(127, 0);
  endtask

  // list contents: edits under traffic, loops, short and long lists, errors
  task automatic test_lists();
    int loop_record;
    int copies_before;
    logic [31:0] status;
    int polls;
    int version_records[2];
    int join_entry;

    set_limits(0, 15, 4096);
    traffic_lists(6, 2, 5, 0, 15);

    // short: total 5, three records
    for (int k = 0; k < 3; k++) put_record(100 + k, make_record(101 + k, k == 2, 0, k, 7000 + k));
    put_entry(20, make_entry(0, 1, 1, 100, 5, 20));
    // long: total 2, four records
    for (int k = 0; k < 4; k++) put_record(104 + k, make_record(105 + k, k == 3, 1, 4 + k, 7100 + k));
    put_entry(21, make_entry(0, 1, 1, 104, 2, 21));
    // a queue at CREDIT_QUEUES in the middle, one at 127 at the end
    put_record(108, make_record(109, 0, 0, 3, 7200));
    put_record(109, make_record(110, 0, 0, credit_queues, 7201));
    put_record(110, make_record(111, 0, 0, 5, 7202));
    put_record(111, make_record(0, 1, 0, 127, 7203));
    put_entry(22, make_entry(0, 1, 1, 108, 4, 22));
    // a record that points at itself, last 0, queue 100
    loop_record = 112;
    put_record(loop_record, make_record(loop_record, 0, 1, 100, 7300));
    put_entry(23, make_entry(23, 0, 1, loop_record, 300, 23));
    // total 0, and an entry that is no head
    put_entry(24, make_entry(0, 1, 1, 100, 0, 24));
    put_entry(25, make_entry(0, 1, 0, 100, 3, 25));
    // two entries linked in a ring, total 7
    put_record(114, make_record(115, 0, 0, 6, 7400));
    put_record(115, make_record(0, 1, 0, 7, 7401));
    put_record(116, make_record(0, 1, 1, 8, 7402));
    put_entry(26, make_entry(300, 0, 1, 114, 7, 26));
    put_entry(300, make_entry(26, 0, 0, 116, 0, 300));
    // every copy out of range, total exact
    put_record(118, make_record(119, 0, 0, 120, 7500));
    put_record(119, make_record(0, 1, 0, 126, 7501));
    put_entry(27, make_entry(0, 1, 1, 118, 2, 27));
    // list 30, switched under traffic
    switchable[30] = 1;
    for (int k = 0; k < 2; k++) put_record(130 + k, make_record(131 + k, k == 1, 0, 8 + k, 8000 + k));
    put_entry(30, make_entry(0, 1, 1, 130, 2, 30));
    record_alloc = 140;
    flush_lists();

    generator(0, 5, 4'b1110, 1, 4, 1);
    gen_pointer_cap = 600;
    cycles(300);
    offer_wait(20, 1, 3, 1);
    offer_wait(21, 2, 2, 1);
    offer_wait(22, 1, 1, 1);
    offer_wait(24, 2, 5, 1);
    offer_wait(25, 3, 6, 1);
    offer_wait(26, 1, 2, 1);
    offer_wait(27, 2, 4, 1);
    desc_q.push_back(make_desc(rnd(4096), 0, 0, 1, 64, random_meta()));
    desc_q.push_back(make_desc(rnd(4096), 0, 23, 0, 64, random_meta()));

    // looping list in class 0 while classes 1 to 3 keep running
    offer_wait(23, 0, 2, 1);
    cycles(50);
    copies_before = copies_in_class[2] + copies_in_class[3];
    cycles(800);
    if (copies_in_class[2] + copies_in_class[3] == copies_before)
      fail("lower classes stopped after the looping walk");
    gen_on = 0;
    drain(3000, "special lists");
    check_errors("special lists");

    // a walk held by a queue with no limit keeps DRAINED at 0 across a head-entry write
    put_record(120, make_record(121, 0, 0, 20, 7600));
    put_record(121, make_record(122, 0, 0, 20, 7601));
    put_record(122, make_record(123, 0, 0, 20, 7602));
    put_record(123, make_record(124, 0, 0, 20, 7603));
    put_record(124, make_record(0, 1, 0, 20, 7604));
    put_entry(28, make_entry(0, 1, 1, 120, 5, 28));
    flush_lists();
    offer_wait(28, 3, 2, 1);
    cycles(60);
    apb_write(REG_ENTRY_INDEX, 24);
    apb_write(REG_ENTRY_DATA0, entry_image[24][31:0]);
    apb_write(REG_ENTRY_DATA1, entry_image[24][63:32]);
    apb_check(REG_STATUS, 32'h0, "STATUS with a walk held since before the head-entry write");
    set_limit(20, 500);
    cycles(60);
    apb_check(REG_STATUS, 32'h1, "STATUS once the held walk ended");

    // segments that wrap from pointer 4095 to 0
    for (int p = 4090; p < 4102; p++) begin
      if (owned[p % POINTERS]) fail("bench: wrap pointers already held");
      owned[p % POINTERS] = 1;
    end
    owned_total += 12;
    desc_q.push_back(make_desc(4090, 12, 20, 1, 700, random_meta()));
    drain(2000, "walk held by credit");

    // join and leave on list 30 under traffic, make-before-break
    generator(0, 5, 4'b1110, 1, 2, 1);
    gen_lists.push_back(30);
    gen_lists.push_back(30);
    version_records[0] = 130;
    version_records[1] = 150;
    join_entry = 310;
    for (int round = 0; round < 4; round++) begin
      int base;
      logic [63:0] head;
      cycles(300);
      base = version_records[(round + 1) % 2];
      if (round % 2 == 0) begin
        // join: a new interface after the head's own records
        for (int k = 0; k < 2; k++)
          put_record(base + k, make_record(base + k + 1, k == 1, 1, 10 + k, 8100 + 16 * round + k));
        put_record(base + 2, make_record(0, 1, 0, 12, 8150 + round));
        put_entry(join_entry, make_entry(0, 1, 0, base + 2, 0, 200 + round));
        head = make_entry(join_entry, 0, 1, base, 3, 30);
      end else begin
        // leave: back to the head's interface alone
        for (int k = 0; k < 2; k++)
          put_record(base + k, make_record(base + k + 1, k == 1, 0, 8 + k, 8200 + 16 * round + k));
        head = make_entry(0, 1, 1, base, 2, 30);
      end
      flush_lists();

      // every walk that has not sent its first copy may see either version
      switch_entry[30] = head;
      switching[30] = 1;
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < pending_q[c].size(); i++)
          if (pending_q[c][i].list == 30 && pending_q[c][i].chosen < 0)
            pending_q[c][i].alternative.push_back(expand(pending_q[c][i].desc, head, credit_queues));
      apb_write(REG_ENTRY_INDEX, 30);
      apb_write(REG_ENTRY_DATA0, head[31:0]);
      apb_write(REG_ENTRY_DATA1, head[63:32]);
      entry_image[30] = head;
      switching[30] = 0;

      polls = 0;
      do begin
        apb_read(REG_STATUS, status);
        polls++;
      end while (status[0] !== 1'b1 && polls < 100);
      if (status[0] !== 1'b1) fail("STATUS.DRAINED never returned to 1 after a head-entry write");
      if (status[31:1] != 0) fail("STATUS reserved bits not 0");
      version_records[(round + 1) % 2] = base;
    end
    cycles(200);
    gen_on = 0;
    drain(3000, "list edits");
    check_errors("list edits");
    clear_errors();
  endtask

  // list writes to unused locations, which take the memories from the walkers
  bit writer_on = 0;
  bit writer_running = 0;

  task automatic list_writer();
    int index;
    writer_running = 1;
    while (writer_on) begin
      index = rnd_range(440, 500);
      put_entry(index, make_entry(rnd(512), rnd(2), rnd(2), rnd(1024), rnd(65536), rnd(4096)));
      apb_write(REG_ENTRY_INDEX, index);
      apb_write(REG_ENTRY_DATA0, entry_image[index][31:0]);
      apb_write(REG_ENTRY_DATA1, entry_image[index][63:32]);
      entry_dirty[index] = 0;
      index = rnd_range(440, 500);
      record_image[2 * index] = make_record(rnd(1024), rnd(2), rnd(2), rnd(128), rnd(1 << 21));
      record_image[2 * index + 1] = make_record(rnd(1024), rnd(2), rnd(2), rnd(128), rnd(1 << 21));
      apb_write(REG_COPY_INDEX, index);
      apb_write(REG_COPY_DATA0, record_image[2 * index][31:0]);
      apb_write(REG_COPY_DATA1, record_image[2 * index][63:32]);
      apb_write(REG_COPY_DATA2, record_image[2 * index + 1][31:0]);
      apb_write(REG_COPY_DATA3, record_image[2 * index + 1][63:32]);
    end
    writer_running = 0;
  endtask

  // random back-pressure on both output ports, and decrements into busy banks
  task automatic test_backpressure();
    set_limits(0, 15, 4096);
    // heads and linked entries with index bit 6 set
    entry_alloc = 320;
    for (int l = 64; l < 72; l++) make_list(l, rnd_range(1, 5), 0, 15);
    record_alloc = 512;
    for (int l = 72; l < 80; l++) make_list(l, rnd_range(1, 5), 0, 15);
    flush_lists();
    copy_ready_pct = 50;
    free_ready_pct = 40;
    gen_pointer_cap = 400;
    generator(64, 79, 4'b1111, 1, 8, 1);
    writer_on = 1;
    fork
      list_writer();
      begin
        cycles(4000);
        writer_on = 0;
      end
    join
    traffic_lists(8, 1, 5, 0, 15);
    make_list(80, 1, 0, 15);
    make_list(81, 1, 0, 15);
    flush_lists();
    writer_on = 1;
    fork
      list_writer();
    join_none

    // long packets: range sets keep entering the banks that decrements use
    copy_ready_pct = 100;
    free_ready_pct = 100;
    gen_pointer_cap = 700;
    generator(0, 7, 4'b1111, 1, 63, 1);
    cycles(3000);
    generator(0, 7, 4'b1111, 32, 63, 2);
    cycles(2000);

    // decrements held for one bank, then released while range sets enter it
    gen_on = 0;
    drain(4000, "before bank pressure");
    dec_enable = 0;
    for (int k = 0; k < 40; k++) offer_wait(k % 8, k % 4, 1, 3);
    while (pending_total() > 0 || desc_q.size() > 0 || desc_valid) @(posedge core_clk);
    for (int k = 0; k < 6; k++) offer_wait(k % 8, 3 - k % 4, 63, 1);
    cycles(4);
    dec_enable = 1;
    drain(4000, "bank pressure");

    // one bank takes every set and every decrement, each to another word
    tx_delay = 0;
    gen_pointer_cap = POINTERS / COUNT_BANKS / 4;
    generator(80, 81, 4'b1111, 1, 1, 3);
    cycles(2500);
    gen_on = 0;
    drain(3000, "one bank at full rate");

    // decrements right behind their copies while long packets set their counts
    gen_pointer_cap = 900;
    generator(0, 7, 4'b1111, 40, 63, 1);
    for (int k = 0; k < 30; k++) begin
      cycles(60);
      offer_wait(k % 8, k % 4, 1, 3);
    end
    gen_on = 0;
    drain(6000, "long packets with immediate decrements");
    tx_delay = 3;

    // the same with the free port and the copy port toggling
    free_ready_pct = 30;
    copy_ready_pct = 70;
    generator(0, 7, 4'b1111, 1, 63, 1);
    cycles(3000);
    gen_on = 0;
    writer_on = 0;
    wait (!writer_running);
    drain(12000, "backpressure");

    // first copies whose sets wait behind a full bank, the sets arriving as bank 0's queue fills or later
    make_list(90, 1, 0, 15);
    make_list(91, 1, 0, 15);
    flush_lists();
    for (int round = 0; round < 24; round++)
      set_behind_full_bank(4 + round % 4, 2 + (round / 4) % 2, BANK_QUEUE_ENTRIES * (3 + round / 8) / 2);
  endtask

  // one free pointer of a bank, for a single-segment packet
  function automatic int allocate_in_bank(int bank);
    int head;
    if (bank < 0 || bank >= COUNT_BANKS) return -1;
    for (int tries = 0; tries < 1000; tries++) begin
      head = rnd(POINTERS);
      if (count_bank(head) == bank && !owned[head]) begin
        owned[head] = 1;
        owned_total++;
        return head;
      end
    end
    return -1;
  endfunction

  // long sets and decrements of zero counts fill the banks, so the set of a class 1 packet waits behind
  // `ahead` others; the egress sends that packet's decrement first, and it must still follow the set.
  // The number of long packets moves the packet's place in the set queue from round to round. The burst
  // sends each decrement to another word of bank 0, so that each one misses, and is sized on that bank's
  // queue. The sets ahead go to the other banks.
  localparam int BURST_MAX = 3 * BANK_QUEUE_ENTRIES;
  localparam int BURST_MIN = 3 * BANK_QUEUE_ENTRIES / 2;

  task automatic set_behind_full_bank(int long_packets, int ahead, int lead);
    bit word_used[COUNT_WORDS];
    int burst;
    int head;
    int refused;
    tx_delay = 0;
    copy_ready_pct = 100;
    free_ready_pct = 100;
    for (int k = 0; k < long_packets; k++) offer_wait(90, 3, 63, 1);
    burst = 0;
    refused = decs_refused;
    foreach (word_used[w]) word_used[w] = 0;
    for (int p = 0; p < POINTERS && burst < BURST_MAX; p++) begin
      if (count_bank(p) == 0 && count_model[p] == 0 && !owned[p] && !free_due[p] &&
          !word_used[p / COUNT_GROUP]) begin
        word_used[p / COUNT_GROUP] = 1;
        dec_q.push_back(p);
        burst++;
      end
    end
    if (burst < BURST_MIN) fail($sformatf("bench: only %0d zero counts in bank 0 for the burst", burst));
    cycles(lead);
    for (int k = 0; k < ahead; k++) begin
      head = allocate_in_bank(1 + k % (COUNT_BANKS - 1));
      if (head < 0) fail("bench: no free pointer outside bank 0 for a set ahead");
      else desc_q.push_back(make_desc(head, 1, 90, 3, 64, random_meta()));
    end
    head = allocate_in_bank(1);
    if (head < 0) begin
      fail("bench: no free pointer in bank 1 for the class 1 set");
      return;
    end
    jump_head = head;
    desc_q.push_back(make_desc(head, 1, 91, 1, 64, random_meta()));
    drain(1500, $sformatf("class 1 set behind %0d others", ahead));

    // a burst that never holds dec_ready low has spread over the banks, so count_bank is not the design's
    if (decs_refused == refused) fail("bench: dec_ready never fell under the burst into bank 0");
    jump_head = -1;
    tx_delay = 3;
  endtask

  // class 0 to 2 overtake a long class 3 walk
  task automatic test_preempt();
    int start;
    int done_before;
    int class0_before;
    int preempt_before;
    set_limits(0, 15, 8192);
    make_list(0, 60, 0, 15);
    make_list(1, 2, 0, 15);
    make_list(2, 3, 0, 15);
    make_list(3, 2, 0, 15);
    flush_lists();
    writer_on = 1;
    fork
      list_writer();
    join_none
    for (int round = 0; round < 3; round++) begin
      start = copies_in_class[3];
      offer_wait(0, 3, 1, 1);
      wait_copies(3, start + 10, 300, "class 3 walk started");
      class0_before = copies_in_class[0];
      preempt_before = copies_in_class[round];
      offer_wait(1 + round, round, 1, 1);
      offer_wait(1 + round, round, 2, 1);
      offer_wait(3, 0, 1, 1);
      wait_copies(round, preempt_before + 1, 300, "preempting copy");
      wait_copies(0, class0_before + 1, 300, "class 0 copy");
      done_before = copies_in_class[3] - start;
      if (done_before >= 60) fail("class 0 to 2 copies did not overtake the class 3 walk");
      else $display("round %0d: class %0d overtook the class 3 walk after %0d of its 60 copies", round, round,
                    done_before);
      drain(1000, "preempt");
    end
    writer_on = 0;
    wait (!writer_running);

    // two class 3 walks and a stream of higher classes
    offer_wait(0, 3, 1, 1);
    offer_wait(0, 3, 1, 1);
    for (int k = 0; k < 12; k++) begin
      cycles(rnd(20));
      offer_wait(1 + rnd(3), rnd(3), 1 + rnd(3), 1);
    end
    drain(2000, "preempt stream");
  endtask

  // core reset at a chosen time before an edge on which a port would transfer
  task automatic reset_before_transfer(int port, real lead_ns);
    int waited;
    waited = 0;
    forever begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("port %0d never came to a transfer", port));
        break;
      end
      if (port == 0 && desc_valid && s_desc_ready === 1'b1) break;
      if (port == 1 && s_copy_valid === 1'b1 && copy_ready) break;
      if (port == 2 && dec_valid && s_dec_ready === 1'b1) break;
      if (port == 3 && s_free_valid === 1'b1 && free_ready) break;
    end
    #(period_ns / 2.0 - lead_ns);
    core_reset_pulse(RESET_MIN_NS);
  endtask

  task automatic test_core_reset();
    bit error;
    logic [31:0] data;
    int earlier;
    int copies_before;
    set_limits(0, 3, 2048);
    traffic_lists(6, 2, 4, 0, 3);
    generator(0, 5, 4'b1111, 1, 3, 0);
    cycles(2000);

    // mid-traffic, with credit returns and an APB access during the reset
    fork
      begin
        core_reset_pulse(RESET_MIN_NS);
        // after the bench's own flush at the rise
        #(0.001);
        void'(offer(0, 0, 1, 0));
        earlier = descs_taken;
        copies_before = copies_taken;
      end
      begin
        #(30.0);
        for (int k = 0; k < 6; k++) manual_return_q.push_back(return_t'{0, k % 4, 40});
      end
      begin
        apb_cycles(6);
        apb_access(0, REG_QUEUE_LIMIT, '0, data, error);
        if (!error) fail("access to core state during core reset ended without PSLVERR");
      end
    join
    cycles(120);
    if (descs_taken == earlier) fail("descriptor offered after the reset was not accepted");
    if (copies_taken != copies_before) fail("copy left before the limits were written again");
    apb_cycles(4);
    check_limit(0, 0);
    check_credit(0, 0);
    check_errors("after core reset");
    apb_check(REG_STATUS, 32'h1, "STATUS after core reset");
    set_limits(0, 3, 2048);
    drain(500, "descriptor after reset");
    generator(0, 5, 4'b1111, 1, 3, 0);
    cycles(1500);

    // reset just before a transfer on each port
    for (int port = 0; port < 4; port++) begin
      real lead_ns [3] = '{0.05, 0.28, 0.52};
      for (int k = 0; k < 3; k++) begin
        reset_before_transfer(port, lead_ns[k] < period_ns / 2.0 ? lead_ns[k] : period_ns / 4.0);
        apb_cycles(6);
        set_limits(0, 3, 2048);
        generator(0, 5, 4'b1111, 1, 3, 0);
        cycles(200);
      end
    end
    // reset while every class queue fills behind a queue with no limit
    gen_on = 0;
    drain(2000, "before the full-queue reset");
    put_record(500, make_record(0, 1, 0, 9, 5000));
    put_entry(50, make_entry(0, 1, 1, 500, 1, 500));
    flush_lists();
    for (int k = 0; k < 40; k++) void'(offer(50, k % 4, 1, 0));
    cycles(300);
    if (desc_q.size() == 0) fail("descriptors all accepted with no credit for their queue");
    #(0.37);
    core_reset_pulse(RESET_MIN_NS);
    #(0.001);
    void'(offer(0, 0, 1, 0));
    void'(offer(1, 3, 1, 0));
    void'(offer(2, 2, 1, 0));
    apb_cycles(6);
    set_limits(0, 3, 2048);
    drain(800, "after the full-queue reset");
    generator(0, 5, 4'b1111, 1, 3, 0);
    cycles(800);
    gen_on = 0;
    drain(2000, "core reset");

    // a limit write in the first APB cycle after a core reset is refused and dropped, or performed
    apb_write(REG_QUEUE_INDEX, 2);
    core_reset_pulse(RESET_MIN_NS);
    apb_access(1, REG_QUEUE_LIMIT, 777, data, error);
    $display("limit write in the first APB cycle after a core reset: PSLVERR %0d", error);
    if (!error) void'(credit_limit_write(2, 777, credit_queues));
    apb_cycles(6);
    check_limit(2, error ? 0 : 777);
    check_credit(2, error ? 0 : 777);

    core_reset_on_edge();
  endtask

  // the edges, counted as `cyc`, after which desc_ready and dec_ready are first seen high
  task automatic open_edges(output int desc_edge, output int dec_edge);
    int waited;
    desc_edge = -1;
    dec_edge = -1;
    waited = 0;
    while ((desc_edge < 0 || dec_edge < 0) && waited < 200) begin
      @(negedge core_clk);
      waited++;
      if (desc_edge < 0 && desc_ready === 1'b1) desc_edge = cyc;
      if (dec_edge < 0 && dec_ready === 1'b1) dec_edge = cyc;
    end
    if (desc_edge < 0 || dec_edge < 0) fail("desc_ready or dec_ready not high within 200 cycles of a core reset");
  endtask

  // A core reset released on a core rising edge N, with the block idle. After a release between two
  // edges the handshakes open a fixed number of edges after the first edge after the release; after
  // one on edge N they open as if the release came just before N or just after it, both handshakes
  // alike, and on no other edge.
  task automatic core_reset_on_edge();
    int desc_edge;
    int dec_edge;
    int desc_lag;
    int dec_lag;
    int taken;
    drain(2000, "before the releases on an edge");
    core_reset_pulse(RESET_MIN_NS);
    open_edges(desc_edge, dec_edge);
    desc_lag = desc_edge - (core_rise_edge + 1);
    dec_lag = dec_edge - (core_rise_edge + 1);
    $display("core reset released between edges: desc_ready opens %0d and dec_ready %0d edges after the first edge after it",
             desc_lag, dec_lag);
    for (int k = 0; k < 4; k++) begin
      cycles(3 + 5 * k);
      core_reset_pulse_on_edge(RESET_MIN_NS + 0.37 * k);
      open_edges(desc_edge, dec_edge);
      taken = desc_edge - desc_lag - core_release_edge;
      if (taken != 0 && taken != 1)
        fail($sformatf("core reset released on edge %0d: desc_ready opens after edge %0d, expected %0d or %0d",
                       core_release_edge, desc_edge, core_release_edge + desc_lag, core_release_edge + desc_lag + 1));
      else if (dec_edge - dec_lag - core_release_edge != taken)
        fail($sformatf("core reset released on edge %0d: dec_ready opens after edge %0d, desc_ready after edge %0d",
                       core_release_edge, dec_edge, desc_edge));
      else
        $display("core reset released on edge %0d: taken on edge %0d", core_release_edge, core_release_edge + taken);
    end
    apb_cycles(6);
    check_limit(0, 0);
  endtask

  // one reset at its minimum length at a given cycle of a limit access's crossing
  task automatic sweep_one(bit core_kind, bit write, int offset);
    logic [31:0] data;
    logic [31:0] result;
    bit error;
    bit aborted;
    int v0;
    int v1;
    v0 = 1000 + offset;
    v1 = 3000 + offset;
    set_limit(40, v0);
    @(posedge apb_clk);
    #(APB_SKEW_NS);
    apb_free_time = $realtime;
    fork
      begin
        apb_access(write, REG_QUEUE_LIMIT, v1, data, error);
        aborted = apb_last_aborted;
      end
      begin
        repeat (offset) @(posedge apb_clk);
        #(APB_SKEW_NS + 0.373);
        if (core_kind) core_reset_pulse(RESET_MIN_NS);
        else apb_reset_pulse(RESET_MIN_NS);
      end
    join
    if (core_kind) begin
      if (aborted) fail("APB access abandoned on a core reset");
      if (!write && !error && data != v0)
        fail($sformatf("read crossing a core reset returned %0d without PSLVERR, limit was %0d", data, v0));
      apb_cycles(6);
      apb_write(REG_QUEUE_INDEX, 40);
      apb_read(REG_QUEUE_LIMIT, result);
      if (result != 0)
        fail($sformatf("limit %0d after a core reset at offset %0d: an access was performed after it", result,
                       offset));
    end else begin
      apb_write(REG_QUEUE_INDEX, 40);
      apb_read(REG_QUEUE_LIMIT, result);
      if (!write && result != v0)
        fail($sformatf("limit changed to %0d by a read crossing an APB reset", result));
      if (write && !aborted && !error && result != v1)
        fail($sformatf("completed limit write lost across an APB reset: %0d", result));
      if (write && result != v0 && result != v1)
        fail($sformatf("limit %0d after an APB reset at offset %0d, expected %0d or %0d", result, offset, v0, v1));
      // software knows the outcome from the read-back
      void'(credit_limit_write(40, result, credit_queues));
    end
  endtask

  // one reset at a given cycle of a list commit's crossing; a probe walk shows which contents the entry holds
  task automatic sweep_list_write(bit core_kind, int offset, int head_index, logic [63:0] old_entry,
                                  logic [63:0] new_entry);
    logic [31:0] data;
    bit error;
    apb_write(REG_ENTRY_INDEX, head_index);
    apb_write(REG_ENTRY_DATA0, new_entry[31:0]);
    @(posedge apb_clk);
    #(APB_SKEW_NS);
    apb_free_time = $realtime;
    fork
      apb_access(1, REG_ENTRY_DATA1, new_entry[63:32], data, error);
      begin
        repeat (offset) @(posedge apb_clk);
        #(APB_SKEW_NS + 0.373);
        if (core_kind) core_reset_pulse(RESET_MIN_NS);
        else apb_reset_pulse(RESET_MIN_NS);
      end
    join
    apb_cycles(6);
    if (credit_limit[0] == 0) set_limit(0, 500);

    // a reset before the request was registered allows only the old contents, later ones either, never zeros
    switchable[head_index] = 1;
    switching[head_index] = !(core_kind && offset == 0);
    switch_entry[head_index] = new_entry;
    resolved_version[head_index] = -1;
    offer_wait(head_index, 1, 1);
    drain(600, $sformatf("probe of a list commit crossing a reset at offset %0d", offset));
    switching[head_index] = 0;
    if (resolved_version[head_index] == 1) entry_image[head_index] = new_entry;

    // back to the old contents
    if (entry_image[head_index] != old_entry) begin
      entry_image[head_index] = old_entry;
      apb_write(REG_ENTRY_INDEX, head_index);
      apb_write(REG_ENTRY_DATA0, old_entry[31:0]);
      apb_write(REG_ENTRY_DATA1, old_entry[63:32]);
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    set_limits(0, 7, 2048);
    traffic_lists(6, 2, 5, 0, 7);
    generator(0, 5, 4'b1111, 1, 3, 1);
    cycles(1000);

    // APB reset alone with traffic running
    apb_write(REG_QUEUE_INDEX, 5);
    apb_write(REG_ENTRY_INDEX, 77);
    apb_write(REG_COPY_INDEX, 99);
    apb_write(REG_ENTRY_DATA0, 32'h1234_5678);
    apb_write(REG_COPY_DATA0, 32'h9ABC_DEF0);
    apb_write(REG_COPY_DATA1, 32'h0F0F_0F0F);
    apb_write(REG_COPY_DATA2, 32'hF0F0_F0F0);
    #(1.7);
    apb_reset_pulse(RESET_MIN_NS);
    apb_check(REG_ID, ID_VALUE, "ID in the first cycle after APB reset");
    apb_check(REG_QUEUE_INDEX, 0, "QUEUE_INDEX after APB reset");
    apb_check(REG_ENTRY_INDEX, 0, "ENTRY_INDEX after APB reset");
    apb_check(REG_COPY_INDEX, 0, "COPY_INDEX after APB reset");
    apb_check(REG_ENTRY_DATA0, 0, "ENTRY_DATA0 after APB reset");
    apb_check(REG_COPY_DATA0, 0, "COPY_DATA0 after APB reset");
    apb_check(REG_COPY_DATA1, 0, "COPY_DATA1 after APB reset");
    apb_check(REG_COPY_DATA2, 0, "COPY_DATA2 after APB reset");
    apb_check(REG_QUEUE_LIMIT, 2048, "limit of queue 0 kept across APB reset");
    cycles(1000);
    gen_on = 0;
    drain(2000, "APB reset under traffic");
    check_errors("after APB reset");

    // access to core state while the core is in reset
    fork
      core_reset_pulse(RESET_MIN_NS);
      begin
        apb_cycles(5);
        apb_access(1, REG_QUEUE_LIMIT, 500, data, error);
        if (!error) fail("limit write during core reset ended without PSLVERR");
      end
    join
    apb_cycles(6);
    check_limit(0, 0);

    // each reset in each cycle of a write's and a read's crossing
    for (int kind = 0; kind < 2; kind++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < 10; offset++)
          sweep_one(kind == 0, write == 1, offset);

    // list commits crossing each reset
    put_record(600, make_record(0, 1, 1, 0, 6000));
    put_entry(60, make_entry(0, 1, 1, 600, 1, 600));
    flush_lists();
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 4; offset++)
        sweep_list_write(kind == 0, offset, 60, entry_image[60], make_entry(0, 1, 1, 600, 1, 601 + offset));

    set_limits(0, 7, 2048);
    generator(0, 5, 4'b1111, 1, 3, 1);
    cycles(800);
    gen_on = 0;
    drain(2000, "after sweep");

    // an access to core state in the first cycle after an APB reset is performed
    apb_write(REG_QUEUE_INDEX, 6);
    apb_reset_pulse(RESET_MIN_NS);
    apb_access(1, REG_QUEUE_LIMIT, 1234, data, error);
    if (error) fail("limit write in the first cycle after an APB reset ended with PSLVERR");
    void'(credit_limit_write(0, 1234, credit_queues));
    check_limit(0, 1234);
    apb_check(REG_QUEUE_INDEX, 0, "QUEUE_INDEX after the second APB reset");
  endtask

  // The clear sweep's phase: every access of a sweep starts on an APB rising edge placed this share
  // of the core period after a core rising edge, so that its crossing takes the same core cycles
  // each time, at any core period.
  localparam real SWEEP_PHASE = 0.4;

  // Core rising edges after the access's first APB edge up to the end of its second APB period, the
  // span of the request's crossing: 18 at 1.1198 ns, 20 at 1.000, 0.998 and 1.002 ns, 16 at 1.25 ns.
  // The sweep windows were set at 1.1198 ns, where the span is SWEEP_SPAN_SET, and move with it.
  localparam int SWEEP_SPAN_SET = 18;

  function automatic int sweep_span();
    return int'($floor((4.0 * APB_HALF_NS + SWEEP_PHASE * core_period_seen) / core_period_seen));
  endfunction

  // the next APB rising edge, placed at the sweep's phase
  task automatic apb_place_edge();
    realtime phase;
    apb_place_ns = SWEEP_PHASE * core_period_seen;
    while (apb_place_ns >= 0.0) @(posedge apb_clk);
    phase = $realtime - core_rise_time;
    if (phase < SWEEP_PHASE * core_period_seen - 0.0015 || phase > SWEEP_PHASE * core_period_seen + 0.0015)
      fail($sformatf("bench: apb_clk placed %0.4f ns after a core edge, not %0.4f ns", phase,
                     SWEEP_PHASE * core_period_seen));
  endtask

  // an access to ERR_CREDIT with an out-of-range credit return whose credit_valid rises `lead` core edges
  // after the access starts. Every access starts at one phase of apb_clk against core_clk, so that its
  // crossing takes the same number of core cycles each time.
  task automatic clear_race_trial(bit write, int lead, output logic [31:0] data);
    int first_edge;
    bit error;
    apb_place_edge();

    first_edge = cyc;
    #(APB_SKEW_NS);
    apb_free_time = $realtime;
    fork
      apb_access(write, REG_ERR_BASE + 12'h018, '0, data, error);
      begin
        do @(negedge core_clk); while (cyc < first_edge + lead - 1);
        manual_return_q.push_back(return_t'{0, 127, 1});
      end
    join
    if (error) fail($sformatf("ERR_CREDIT %s ended with PSLVERR", write ? "write" : "read"));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int head;
    apb_check(REG_ID, ID_VALUE, "ID");
    apb_check(REG_STATUS, 32'h1, "STATUS after reset");
    for (int i = 0; i < ERRORS; i++) apb_check(REG_ERR_BASE + 12'(4 * i), 0, "error counter after reset");

    // index registers and their widths
    apb_write(REG_ENTRY_INDEX, 32'hFFFF_FFFF);
    apb_check(REG_ENTRY_INDEX, 32'h1FF, "ENTRY_INDEX width");
    apb_write(REG_COPY_INDEX, 32'hFFFF_FFFF);
    apb_check(REG_COPY_INDEX, 32'h1FF, "COPY_INDEX width");
    apb_write(REG_QUEUE_INDEX, 32'hFFFF_FFFF);
    apb_check(REG_QUEUE_INDEX, 32'h7F, "QUEUE_INDEX width");

    // staging registers and index increments
    entry_image[510] = {32'hDEAD_0000, 32'h0000_5A00};
    entry_image[511] = {32'hBEEF_0000, 32'h0001_A500};
    apb_write(REG_ENTRY_INDEX, 510);
    apb_write(REG_ENTRY_DATA0, entry_image[510][31:0]);
    apb_write(REG_ENTRY_DATA1, entry_image[510][63:32]);
    apb_check(REG_ENTRY_INDEX, 511, "ENTRY_INDEX after a commit");
    apb_check(REG_ENTRY_DATA0, entry_image[510][31:0], "ENTRY_DATA0");
    apb_check(REG_ENTRY_DATA1, entry_image[510][63:32], "ENTRY_DATA1");
    apb_write(REG_ENTRY_DATA0, entry_image[511][31:0]);
    apb_write(REG_ENTRY_DATA1, entry_image[511][63:32]);
    apb_check(REG_ENTRY_INDEX, 0, "ENTRY_INDEX wraps after entry 511");
    for (int r = 1020; r < 1024; r++) record_image[r] = {rng(), rng()};
    apb_write(REG_COPY_INDEX, 510);
    for (int w = 510; w < 512; w++) begin
      apb_write(REG_COPY_DATA0, record_image[2 * w][31:0]);
      apb_write(REG_COPY_DATA1, record_image[2 * w][63:32]);
      apb_write(REG_COPY_DATA2, record_image[2 * w + 1][31:0]);
      apb_write(REG_COPY_DATA3, record_image[2 * w + 1][63:32]);
      apb_check(REG_COPY_INDEX, (w + 1) % 512, "COPY_INDEX after a commit");
    end
    apb_check(REG_COPY_DATA0, record_image[1022][31:0], "COPY_DATA0");
    apb_check(REG_COPY_DATA1, record_image[1022][63:32], "COPY_DATA1");
    apb_check(REG_COPY_DATA2, record_image[1023][31:0], "COPY_DATA2");
    apb_check(REG_COPY_DATA3, record_image[1023][63:32], "COPY_DATA3");

    // staging registers hold their value across idle cycles and other writes
    for (int k = 0; k < 6; k++) begin
      logic [31:0] value [4];
      foreach (value[i]) value[i] = rng();
      apb_write(REG_ENTRY_DATA0, value[0]);
      apb_write(REG_COPY_DATA0, value[1]);
      apb_write(REG_COPY_DATA1, value[2]);
      apb_write(REG_COPY_DATA2, value[3]);
      apb_cycles(k);
      apb_check(REG_ENTRY_DATA0, value[0], "ENTRY_DATA0 held");
      apb_check(REG_COPY_DATA0, value[1], "COPY_DATA0 held");
      apb_check(REG_COPY_DATA1, value[2], "COPY_DATA1 held");
      apb_check(REG_COPY_DATA2, value[3], "COPY_DATA2 held");
    end

    // limit and credit, reserved bits
    apb_write(REG_QUEUE_INDEX, 3);
    apb_write(REG_QUEUE_LIMIT, 32'hAB00_0100);
    void'(credit_limit_write(3, 256, credit_queues));
    apb_check(REG_QUEUE_LIMIT, 32'h100, "QUEUE_LIMIT reserved bits");
    apb_check(REG_QUEUE_CREDIT, 32'h100, "QUEUE_CREDIT after the first limit");
    apb_check(REG_CONFIG, credit_queues, "CONFIG");

    // unmapped addresses
    begin
      logic [11:0] holes[10] = '{12'h00C, 12'h01C, 12'h034, 12'h04C, 12'h07C, 12'h09C, 12'h0A0, 12'h100,
                                 12'h800, 12'hFFC};
      bit error;
      foreach (holes[i]) begin
        apb_access(0, holes[i], '0, data, error);
        if (!error || data !== 0)
          fail($sformatf("read of unmapped 0x%03h: PSLVERR %0d data 0x%08h", holes[i], error, data));
        apb_access(1, holes[i], 32'hFFFF_FFFF, data, error);
        if (!error) fail($sformatf("write to unmapped 0x%03h without PSLVERR", holes[i]));
      end
    end

    // traffic for the counters
    set_limit(0, 1000);
    make_list(0, 1, 0, 0);
    flush_lists();
    for (int k = 0; k < 5; k++) desc_q.push_back(make_desc(rnd(4096), 0, 0, k % 4, 64, random_meta()));
    head = -1;
    while (head < 0) head = offer(0, 1, 1, 1);
    drain(500, "register traffic");
    check_errors("after zero-segment descriptors");
    for (int k = 0; k < 3; k++) dec_q.push_back(head);
    cycles(30);
    if (error_model[ERR_COUNT_ZERO] != 3) fail("bench: zero-count decrements not modelled");
    check_errors("after zero-count decrements");

    // a counter clears on any write
    apb_write(REG_ERR_BASE + 12'h014, 0);
    error_model[ERR_COUNT_ZERO] = 0;
    apb_check(REG_ERR_BASE + 12'h014, 0, "ERR_COUNT_ZERO after clear");
    apb_check(REG_ERR_BASE, 5, "ERR_DESC untouched by another counter's clear");
    clear_errors();

    // an error event swept over the cycles around a clearing write. A read samples the counter in the
    // cycle in which a write clears it, so the first lead that a read misses puts the event in that cycle.
    // The leads run from 6 edges before the end of the crossing's span to 6 after it, 12 to 24 at
    // 1.1198 ns.
    begin
      int lead_low;
      int lead_high;
      logic [31:0] value;
      int clear_lead;
      lead_low = sweep_span() - SWEEP_SPAN_SET + 12;
      lead_high = sweep_span() - SWEEP_SPAN_SET + 24;
      $display("clear sweep: span %0d core edges, leads %0d to %0d", sweep_span(), lead_low, lead_high);
      clear_lead = -1;
      for (int lead = lead_low; lead <= lead_high; lead++) begin
        clear_race_trial(0, lead, data);
        if (data > 1) fail($sformatf("ERR_CREDIT reads %0d with one event", data));
        if (data == 0 && clear_lead < 0) clear_lead = lead;
        if (data == 1 && clear_lead >= 0)
          fail($sformatf("ERR_CREDIT read sees the event at lead %0d after missing it at lead %0d", lead, clear_lead));
        cycles(10);
        apb_check(REG_ERR_BASE + 12'h018, 1, "ERR_CREDIT after the read sweep event");
        apb_write(REG_ERR_BASE + 12'h018, 0);
        error_model[ERR_CREDIT] = 0;
      end
      $display("clear sweep: a read of ERR_CREDIT misses an event from lead %0d", clear_lead);
      if (clear_lead <= lead_low || clear_lead >= lead_high) begin
        fail("bench: the clear sweep does not reach across the clearing cycle");
      end else begin
        for (int lead = lead_low; lead <= lead_high; lead++) begin
          for (int k = 0; k < 2; k++) manual_return_q.push_back(return_t'{0, 127, 1});
          cycles(8);
          clear_race_trial(1, lead, data);
          cycles(10);
          apb_read(REG_ERR_BASE + 12'h018, value);
          if (value != (lead > clear_lead ? 1 : 0))
            fail($sformatf("ERR_CREDIT %0d after a clearing write with its event at lead %0d (clearing cycle at %0d)",
                           value, lead, clear_lead));
          apb_write(REG_ERR_BASE + 12'h018, 0);
          error_model[ERR_CREDIT] = 0;
        end
      end
    end

    // a head-entry write with no walk in progress leaves DRAINED at 1
    apb_write(REG_ENTRY_INDEX, 0);
    apb_write(REG_ENTRY_DATA0, entry_image[0][31:0]);
    apb_write(REG_ENTRY_DATA1, entry_image[0][63:32]);
    apb_check(REG_STATUS, 32'h1, "STATUS after a head-entry write on an idle block");
  endtask

  // both resets from an unknown start, then again under traffic
  task automatic test_both_reset();
    logic [31:0] data;
    bit error;
    apb_cycles(20 + rnd(10));
    #(0.1 + rnd(900) / 100.0);
    both_reset_pulse(RESET_MIN_NS);
    apb_check(REG_ID, ID_VALUE, "ID in the first cycle after both resets");
    read_config();
    apb_check(REG_STATUS, 32'h1, "STATUS after both resets");
    check_errors("after both resets");
    check_limit(0, 0);
    check_credit(0, 0);

    set_limits(0, 7, 2048);
    traffic_lists(6, 2, 5, 0, 7);
    generator(0, 5, 4'b1111, 1, 4, 1);
    cycles(2000);
    #(0.21);
    both_reset_pulse(RESET_MIN_NS);
    #(0.001);
    void'(offer(0, 2, 1, 0));
    apb_check(REG_ID, ID_VALUE, "ID after both resets under traffic");
    apb_cycles(4);
    check_errors("after both resets under traffic");
    check_limit(3, 0);
    set_limits(0, 7, 2048);
    generator(0, 5, 4'b1111, 1, 4, 1);
    cycles(2000);
    gen_on = 0;
    drain(2000, "both resets");

    // a limit write in the first APB cycle after both resets is refused and dropped, or performed
    both_reset_pulse(RESET_MIN_NS);
    apb_access(1, REG_QUEUE_LIMIT, 555, data, error);
    $display("limit write in the first APB cycle after both resets: PSLVERR %0d", error);
    if (!error) void'(credit_limit_write(0, 555, credit_queues));
    apb_cycles(6);
    check_limit(0, error ? 0 : 555);
    check_credit(0, error ? 0 : 555);
  endtask

  function automatic void bench_init();
    foreach (auto_return_off[q]) auto_return_off[q] = 0;
    foreach (ceiling_until[q]) begin
      ceiling_value[q] = 0;
      ceiling_until[q] = -1;
      last_return_edge[q] = 0;
    end
    foreach (switchable[i]) begin
      switchable[i] = 0;
      switching[i] = 0;
      switch_entry[i] = '0;
      entry_dirty[i] = 0;
      entry_image[i] = '0;
    end
    foreach (word_dirty[w]) word_dirty[w] = 0;
    foreach (record_image[r]) record_image[r] = '0;
    for (int c = 0; c < 4; c++) begin
      copies_in_class[c] = 0;
      last_copy_edge[c] = 0;
    end
    s_desc_ready = 0;
    s_copy_valid = 0;
    s_copy_data = '0;
    s_dec_ready = 0;
    s_free_valid = 0;
    s_free_ptr = '0;
    s_pready = 0;
    s_pslverr = 0;
    s_prdata = '0;
    last_copy_data = '0;
    last_free_ptr = '0;
    counts_stale();
    credit_reset();
    error_clear_all();
    pool_reset();
  endfunction

  initial begin
    bench_init();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (COUNT_BANKS != 4 && COUNT_BANKS != 8)
      fail($sformatf("bench: REPL_COUNT_BANKS is %0d, not 4 or 8", COUNT_BANKS));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);

    if (test_name == "both_reset") begin
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
    end else begin
      // a real falling edge, so that every simulator applies the asynchronous clear
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      #(0.25);
      both_reset_pulse(RESET_MIN_NS);
      apb_cycles(5);
      read_config();
    end

    case (test_name)
      "workload": test_workload();
      "stress": test_stress();
      "line_rate": test_line_rate();
      "latency": test_latency();
      "credit": test_credit();
      "lists": test_lists();
      "backpressure": test_backpressure();
      "preempt": test_preempt();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "both_reset": test_both_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain(4000, "end of run");
    check_errors("end of run");
    $display("FIGURE cycles %0d", cyc);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
