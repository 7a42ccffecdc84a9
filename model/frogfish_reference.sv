// ============================================================================
// frogfish_reference.sv : transaction-level reference model of Frogfish-FTQ
// ============================================================================
package frogfish_reference;
  import frogfish_pkg::*;

  // ---------------------------------------------------------------- types
  typedef bit [ADDR_BITS-1:0]    word_t;
  typedef bit [HISTORY_BITS-1:0] history_t;

  typedef struct {
    bit       valid;
    bit [2:0] slot;
    bit [1:0] kind;
    bit       taken;
    word_t    target;
  } branch_t;

  typedef enum int {STACK_NONE, STACK_PUSH, STACK_POP} stack_op_e;

  typedef struct {
    word_t     target;
    bit [7:0]  mask;
    bit        taken;
    stack_op_e op;
    word_t     push_value;
  } block_t;

  typedef struct {
    longint    count;
    word_t     start;
    word_t     target;
    bit [7:0]  mask;
    bit        taken;
    history_t  hist;
    int        ptr;
    int        version;
    stack_op_e op;
    bit        unknown;
  } entry_t;

  localparam int     MAX_RAS      = 24;
  localparam int     SPEC_LIMIT   = 48;
  localparam int     QUEUE_LIMIT  = QUEUE_ENTRIES - 1;
  localparam int     HANDED_LIMIT = QUEUE_ENTRIES - 2;
  localparam longint NEVER        = 64'h3fff_ffff_ffff_ffff;

  // Edges allowed between a handshake and the counter or status bit that
  // shows it. A training update may be counted as late as its write slot,
  // which has no upper bound, so its count is held open until update_ready
  // rises again.
  localparam longint LAG_PORT   = 3;
  localparam longint LAG_STATUS = 4;

  // Register offsets
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CONTROL       = 12'h004;
  localparam bit [11:0] REG_STATUS        = 12'h008;
  localparam bit [11:0] REG_COUNTER_CLEAR = 12'h00C;
  localparam bit [11:0] REG_COUNTERS      = 12'h100;
  localparam bit [31:0] ID_VALUE          = 32'h4646_5451;

  localparam int STATUS_REDIRECT_ERROR = 4;
  localparam int STATUS_UPDATE_ERROR   = 8;
  localparam int STATUS_TABLES_READY   = 16;

  // ---------------------------------------------------------------- index hash
  function automatic int btb_set(word_t a);
    return int'(a[10:3]);
  endfunction

  function automatic bit [TAG_BITS-1:0] btb_tag(word_t a);
    return a[30:11];
  endfunction

  function automatic bit [11:0] fold(history_t h);
    return h[11:0] ^ {2'b00, h[21:12]};
  endfunction

  function automatic int counter_group(word_t a, history_t h);
    return int'(a[14:3] ^ fold(h));
  endfunction

  function automatic bit [7:0] slot_range(int first, int last);
    bit [7:0] mask = '0;
    for (int s = first; s <= last; s++) mask[s] = 1'b1;
    return mask;
  endfunction

  function automatic word_t block_base(word_t a);
    return {a[45:3], 3'b000};
  endfunction

  // ---------------------------------------------------------------- register decode
  function automatic bit register_mapped(bit [11:0] addr);
    if (addr[1:0] != 2'b00) return 1'b0;
    if (addr <= REG_COUNTER_CLEAR) return 1'b1;
    return addr >= REG_COUNTERS && addr <= REG_COUNTERS + 12'h03C;
  endfunction

  // ==========================================================================
  // Bit history with uncertain event times
  // ==========================================================================
  // An event lands at some edge in [lo, hi]; a sample at edge t sees it when
  // it landed at or before t. Events from the AXI side follow the rule that a
  // read in the same cycle as a write sees the old value.
  typedef struct {
    longint lo;
    longint hi;
    bit     value;
    bit     axi_side;
  } bit_event_t;

  class bit_log;
    bit_event_t events[$];

    function void add(longint lo, longint hi, bit value, bit axi_side);
      bit_event_t e;
      e.lo = lo; e.hi = hi; e.value = value; e.axi_side = axi_side;
      events.push_back(e);
    endfunction

    function void close_pending(longint hi);
      foreach (events[i]) if (events[i].hi == NEVER) events[i].hi = hi;
    endfunction

    // Values the bit may show to a sample at edge t. AXI-side events that
    // start after the read's address handshake are left out.
    function bit [1:0] allowed_at(longint t, longint address_edge);
      bit [1:0] result = 2'b00;
      bit       any_sure = 1'b0;
      foreach (events[i]) begin
        bit last_possible = 1'b1;
        if (events[i].axi_side && events[i].lo > address_edge) continue;
        if (events[i].hi <= t) any_sure = 1'b1;
        if (events[i].lo > t) continue;
        foreach (events[j]) begin
          if (events[j].axi_side && events[j].lo > address_edge) continue;
          if (events[j].lo > events[i].hi && events[j].hi <= t) last_possible = 1'b0;
        end
        if (last_possible) result[events[i].value] = 1'b1;
      end
      if (!any_sure) result = 2'b11;
      return result;
    endfunction

    function bit [1:0] allowed(longint address_edge, longint data_edge);
      bit [1:0] result = allowed_at(address_edge, address_edge);
      foreach (events[i]) begin
        if (events[i].axi_side) continue;
        if (events[i].lo > address_edge && events[i].lo <= data_edge)
          result |= allowed_at(events[i].lo, address_edge);
        if (events[i].hi > address_edge && events[i].hi <= data_edge)
          result |= allowed_at(events[i].hi, address_edge);
      end
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Versioned tables
  // ==========================================================================
  // Version v is the table contents after v training updates. A prediction
  // may use any version from the one its thread used last to the newest one
  // written before it could have read the rows.
  typedef struct {
    int        version;
    bit [63:0] value;
  } btb_write_t;

  typedef struct {
    int       version;
    bit [1:0] value;
  } counter_write_t;

  // Each history sits in its own object: fixed arrays of queues lost
  // elements in one simulator.
  class btb_history;
    btb_write_t writes[$];
  endclass

  class counter_history;
    counter_write_t writes[$];
  endclass

  class event_list;
    longint items[$];

    function int count_upto(longint now);
      int lo = 0;
      int hi = items.size();
      while (lo < hi) begin
        int mid = (lo + hi) / 2;
        if (items[mid] <= now) lo = mid + 1;
        else hi = mid;
      end
      return lo;
    endfunction

    function int count_between(longint after, longint upto);
      if (upto <= after) return 0;
      return count_upto(upto) - count_upto(after);
    endfunction
  endclass

  class reference_tables;
    btb_history     btb_log[BTB_SETS*BTB_WAYS];
    counter_history counter_log[int];
    longint         written_at[$];
    bit [1:0]       victim;
    int             allocations;
    int             victim_allocations;
    int             rewrites;
    int             counter_writes;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (btb_log[i]) btb_log[i] = null;
      counter_log.delete();
      written_at.delete();
      written_at.push_back(0);
      victim = 2'd0;
    endfunction

    function int newest();
      return written_at.size() - 1;
    endfunction

    function int visible(longint now);
      for (int v = newest(); v > 0; v--)
        if (written_at[v] <= now) return v;
      return 0;
    endfunction

    function void mark_written(longint now);
      for (int v = 1; v <= newest(); v++)
        if (written_at[v] == NEVER) begin
          written_at[v] = now;
          return;
        end
    endfunction

    function bit [63:0] btb(int set, int way, int version);
      int i = set * BTB_WAYS + way;
      if (btb_log[i] != null)
        for (int k = btb_log[i].writes.size() - 1; k >= 0; k--)
          if (btb_log[i].writes[k].version <= version) return btb_log[i].writes[k].value;
      return 64'd0;
    endfunction

    function bit [1:0] counter(int group, int slot, int version);
      int key = group * SLOTS + slot;
      if (counter_log.exists(key))
        for (int k = counter_log[key].writes.size() - 1; k >= 0; k--)
          if (counter_log[key].writes[k].version <= version) return counter_log[key].writes[k].value;
      return 2'd1;
    endfunction

    // A return address that some call in the BTB, in any version, pushes.
    function bit could_push(word_t value);
      word_t call = value - word_t'(1);
      int    set  = btb_set(call);
      for (int w = 0; w < BTB_WAYS; w++)
        for (int k = 0; btb_log[set * BTB_WAYS + w] != null && k < btb_log[set * BTB_WAYS + w].writes.size(); k++) begin
          bit [63:0] e = btb_log[set * BTB_WAYS + w].writes[k].value;
          if (e[BTB_VALID_BIT] && e[62:61] == BRANCH_CALL && e[57:38] == btb_tag(call) && e[60:58] == call[2:0])
            return 1'b1;
        end
      return 1'b0;
    endfunction

    function bit [63:0] btb_entry(branch_t b, bit [TAG_BITS-1:0] tag);
      return {1'b1, b.kind, b.slot, tag, b.target[SHORT_TARGET_BITS-1:0]};
    endfunction

    // ---------------------------------------------------------------- one block
    function block_t predict(word_t a, history_t h, int version);
      block_t          b;
      int              s0    = int'(a[2:0]);
      int              set   = btb_set(a);
      bit [TAG_BITS-1:0] tag = btb_tag(a);
      int              group = counter_group(a, h);
      int              hit_way[$];
      int              hit_slot[$];
      bit [63:0]       e;

      hit_way.delete();
      hit_slot.delete();
      for (int w = 0; w < BTB_WAYS; w++) begin
        e = btb(set, w, version);
        if (e[BTB_VALID_BIT] && e[57:38] == tag && int'(e[60:58]) >= s0) begin
          int at = hit_way.size();
          for (int k = 0; k < hit_way.size(); k++)
            if (int'(e[60:58]) < hit_slot[k]) begin
              at = k;
              break;
            end
          hit_way.insert(at, w);
          hit_slot.insert(at, int'(e[60:58]));
        end
      end

      b.taken      = 1'b0;
      b.op         = STACK_NONE;
      b.push_value = '0;
      b.target     = '0;
      for (int k = 0; k < hit_way.size() && k < 2; k++) begin
        e = btb(set, hit_way[k], version);
        if (e[62:61] != BRANCH_CONDITIONAL || counter(group, hit_slot[k], version) >= 2) begin
          b.taken = 1'b1;
          b.mask  = slot_range(s0, hit_slot[k]);
          b.target = {a[45:38], e[37:0]};
          if (e[62:61] == BRANCH_RETURN) b.op = STACK_POP;
          if (e[62:61] == BRANCH_CALL) begin
            b.op         = STACK_PUSH;
            b.push_value = block_base(a) + word_t'(hit_slot[k] + 1);
          end
          break;
        end
      end
      if (!b.taken) begin
        b.mask   = slot_range(s0, 7);
        b.target = {a[45:3] + 43'd1, 3'b000};
      end
      return b;
    endfunction

    // ---------------------------------------------------------------- training
    function void train(word_t start, history_t hist, branch_t branch[2]);
      int                set     = btb_set(start);
      bit [TAG_BITS-1:0] tag     = btb_tag(start);
      int                group   = counter_group(start, hist);
      int                old     = newest();
      int                version = old + 1;
      bit [63:0]         row[BTB_WAYS];
      bit [63:0]         fresh[BTB_WAYS];
      int                match[2];
      int                allocated = -1;

      written_at.push_back(NEVER);

      // counters, branch 0 then branch 1
      for (int n = 0; n < 2; n++)
        if (branch[n].valid && branch[n].kind == BRANCH_CONDITIONAL) begin
          counter_write_t cw;
          bit [1:0] value = counter(group, branch[n].slot, version);
          if (branch[n].taken && value != 2'd3) value++;
          else if (!branch[n].taken && value != 2'd0) value--;
          cw.version = version;
          cw.value   = value;
          begin
            int key = group * SLOTS + int'(branch[n].slot);
            if (!counter_log.exists(key)) counter_log[key] = new();
            counter_log[key].writes.push_back(cw);
          end
          counter_writes++;
        end

      // BTB matches against the row as read
      for (int w = 0; w < BTB_WAYS; w++) begin
        row[w]   = btb(set, w, old);
        fresh[w] = row[w];
      end
      for (int n = 0; n < 2; n++) begin
        match[n] = -1;
        if (branch[n].valid)
          for (int w = BTB_WAYS - 1; w >= 0; w--)
            if (row[w][BTB_VALID_BIT] && row[w][57:38] == tag && row[w][60:58] == branch[n].slot)
              match[n] = w;
      end

      for (int n = 0; n < 2; n++) begin
        if (!(branch[n].valid && branch[n].taken)) continue;
        if (match[n] >= 0) begin
          if (match[n] != allocated) begin
            fresh[match[n]] = btb_entry(branch[n], tag);
            rewrites++;
          end
        end else if (allocated < 0) begin
          for (int w = 0; w < BTB_WAYS; w++)
            if (!row[w][BTB_VALID_BIT]) begin
              allocated = w;
              break;
            end
          if (allocated < 0) begin
            allocated = int'(victim);
            victim++;
            victim_allocations++;
          end
          fresh[allocated] = btb_entry(branch[n], tag);
          allocations++;
        end
      end

      for (int w = 0; w < BTB_WAYS; w++)
        if (fresh[w] != row[w]) begin
          btb_write_t bw;
          bw.version = version;
          bw.value   = fresh[w];
          if (btb_log[set * BTB_WAYS + w] == null) btb_log[set * BTB_WAYS + w] = new();
          btb_log[set * BTB_WAYS + w].writes.push_back(bw);
        end
    endfunction
  endclass

  // ==========================================================================
  // Thread state
  // ==========================================================================
  typedef struct {
    int    pos;
    word_t value;
  } stack_write_t;

  class reference_thread;
    bit        active;
    word_t     addr;
    history_t  hist;
    int        ptr;
    word_t     ras[MAX_RAS];
    stack_write_t ras_alt[$];
    bit        ras_any[MAX_RAS];
    bit        ras_defined[MAX_RAS];
    bit        tainted;
    longint    retire_count;
    longint    fetch_count;
    longint    start_count;
    entry_t    entries[QUEUE_ENTRIES];
    bit        pending;
    int        version_lo;
    longint    since_redirect;

    function new();
      clear();
    endfunction

    function void clear();
      active       = 1'b0;
      addr         = '0;
      hist         = '0;
      ptr          = 0;
      retire_count = 0;
      fetch_count  = 0;
      start_count  = 0;
      pending      = 1'b0;
      version_lo   = 0;
      since_redirect = 0;
      tainted      = 1'b0;
      for (int i = 0; i < MAX_RAS; i++) begin
        ras[i] = '0;
        ras_any[i] = 1'b0;
        ras_defined[i] = 1'b0;
      end
      ras_alt.delete();
    endfunction

    // ---------------------------------------------------------------- stack alternatives
    function void add_alternative(int pos, word_t value);
      stack_write_t w;
      w.pos   = pos;
      w.value = value;
      ras_alt.push_back(w);
    endfunction

    function bit has_alternative(int pos, word_t value);
      foreach (ras_alt[i]) if (ras_alt[i].pos == pos && ras_alt[i].value == value) return 1'b1;
      return 1'b0;
    endfunction

    function void alternatives(int pos, ref word_t values[$]);
      foreach (ras_alt[i]) if (ras_alt[i].pos == pos) values.push_back(ras_alt[i].value);
    endfunction

    function void clear_alternatives(int pos);
      for (int i = ras_alt.size() - 1; i >= 0; i--) if (ras_alt[i].pos == pos) ras_alt.delete(i);
    endfunction

    // A redirect to an idle thread reads no entry and starts it afresh.
    function void start(int index, word_t target);
      active       = 1'b1;
      addr         = target;
      hist         = '0;
      ptr          = 0;
      retire_count = longint'(index) + 1;
      fetch_count  = retire_count;
      start_count  = retire_count;
      pending      = 1'b0;
      since_redirect = 0;
      tainted      = 1'b0;
    endfunction

    function int unretired();
      return int'(fetch_count - retire_count);
    endfunction

    // Absolute count of a handed-over, unretired entry with this index, or -1.
    function longint find(int index);
      for (longint k = retire_count; k < fetch_count; k++)
        if (int'(k % QUEUE_ENTRIES) == index) return k;
      return -1;
    endfunction

    // The newest retired entry exists only once the thread has retired
    // something since its last start.
    function longint newest_retired();
      if (!active || retire_count <= start_count) return -1;
      return retire_count - 1;
    endfunction

    // A redirect at the slot just before the retire pointer of a thread that
    // has retired nothing since its start restarts it.
    function bit restart_point(int index);
      return active && retire_count == start_count && int'((retire_count - 1) % QUEUE_ENTRIES) == index;
    endfunction

    function longint find_redirect(int index);
      longint k = find(index);
      if (k >= 0) return k;
      if (newest_retired() >= 0 && int'(newest_retired() % QUEUE_ENTRIES) == index) return newest_retired();
      return -1;
    endfunction
  endclass

  typedef struct {
    word_t    addr;
    history_t hist;
    int       ptr;
    int       version;
    word_t    ras[MAX_RAS];
    bit       own[MAX_RAS];
  } speculation_t;

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class frogfish_reference;
    int              ras_depth;
    reference_tables tables;
    reference_thread thread[THREADS];

    // counter events as sample edges, in register order: entries first
    // presented, handed over, redirects applied, training updates applied
    event_list event_log[4][THREADS];
    typedef struct {
      int     thread;
      longint at;
      int     amount;
    } flush_t;
    flush_t flushes[$];

    typedef struct {
      int     thread;
      longint lo;
      longint hi;
    } span_t;
    span_t trainings[$];

    typedef struct {
      longint lo;
      longint hi;
      bit     clean;
    } clear_t;
    clear_t clears[$];

    // edges at which core_rst_n was sampled low, as closed intervals
    span_t core_resets[$];

    bit_log status_bits[32];
    bit_log control_bits[4];
    bit [3:0] control_value;

    // coverage of the prediction rules
    int ras_push_wraps;
    int ras_pop_wraps;
    int ras_pushes;
    int ras_pops;
    int ras_adopted;
    int ras_loose;
    int ras_undefined;
    int unchecked_entries;
    int speculation_overflows;
    int taken_blocks;
    int violations_redirect;
    int violations_update;
    int restarts;
    int newest_retired_redirects;

    function new(int depth);
      ras_depth = depth;
      tables    = new();
      foreach (thread[t]) thread[t] = new();
      foreach (event_log[w, t]) event_log[w][t] = new();
      foreach (status_bits[i]) status_bits[i] = new();
      foreach (control_bits[i]) control_bits[i] = new();
      control_value = 4'hF;
    endfunction

    // ---------------------------------------------------------------- resets
    // The pin is first seen low at edge now. The synchronized reset follows
    // one edge later, so the core registers hold their reset values from
    // edge now + 2, and reads see the core in reset from that edge until the
    // edge after the pin is first seen high.
    function void core_reset(longint now);
      clear_t c;
      span_t  r;
      r.thread = 0;
      r.lo     = now + 2;
      r.hi     = NEVER;
      core_resets.push_back(r);
      foreach (trainings[i]) if (trainings[i].hi == NEVER) trainings[i].hi = now;
      tables.clear();
      foreach (thread[t]) thread[t].clear();
      c.lo = now + 1;
      c.hi = now + 3;
      c.clean = 1'b1;
      clears.push_back(c);
      for (int t = 0; t < THREADS; t++) begin
        status_bits[t].add(now + 1, now + 2 + LAG_STATUS, 1'b0, 1'b0);
        status_bits[STATUS_REDIRECT_ERROR + t].add(now + 1, now + 2 + LAG_STATUS, 1'b0, 1'b0);
        status_bits[STATUS_UPDATE_ERROR + t].add(now + 1, now + 2 + LAG_STATUS, 1'b0, 1'b0);
      end
      status_bits[STATUS_TABLES_READY].add(now + 1, now + 2 + LAG_STATUS, 1'b0, 1'b0);
    endfunction

    function void core_released(longint now);
      if (core_resets.size() > 0) core_resets[core_resets.size() - 1].hi = now + 1;
    endfunction

    function bit in_core_reset(longint at);
      foreach (core_resets[i]) if (at >= core_resets[i].lo && at <= core_resets[i].hi) return 1'b1;
      return 1'b0;
    endfunction

    // Predictions from the edge after the write slot may see the new rows.
    function void training_written(longint write_slot);
      tables.mark_written(write_slot + 1);
      foreach (trainings[i]) if (trainings[i].hi == NEVER) trainings[i].hi = write_slot + 1;
    endfunction

    function void sweep_done(longint now);
      status_bits[STATUS_TABLES_READY].add(now - LAG_STATUS, now + LAG_STATUS, 1'b1, 1'b0);
    endfunction

    // A write whose response is lost may or may not have landed. The error
    // bits are not named in the AXI reset's effects, so they become unknown.
    // CONTROL takes its reset value two axi_clk edges after the pin is first
    // seen low, four core edges later.
    function void axi_reset(longint now);
      foreach (control_bits[i]) begin
        control_bits[i].close_pending(now);
        control_bits[i].add(now + 1, now + 6, 1'b1, 1'b1);
      end
      foreach (status_bits[i]) status_bits[i].close_pending(now);
      for (int t = 0; t < THREADS; t++) begin
        status_bits[STATUS_REDIRECT_ERROR + t].add(now + 1, now + 6, 1'b0, 1'b1);
        status_bits[STATUS_REDIRECT_ERROR + t].add(now + 1, now + 6, 1'b1, 1'b1);
        status_bits[STATUS_UPDATE_ERROR + t].add(now + 1, now + 6, 1'b0, 1'b1);
        status_bits[STATUS_UPDATE_ERROR + t].add(now + 1, now + 6, 1'b1, 1'b1);
      end
      foreach (clears[i]) if (clears[i].hi == NEVER) clears[i].hi = now;
      control_value = 4'hF;
    endfunction

    // ---------------------------------------------------------------- return stack helpers
    function void stack_write(reference_thread th, int pos, word_t value);
      th.ras[pos] = value;
      th.clear_alternatives(pos);
      th.ras_any[pos] = 1'b0;
      th.ras_defined[pos] = 1'b1;
    endfunction

    // A stack entry holds its last known value, a value that a squashed
    // prediction may have pushed, or, where the search for those gave up, any
    // return address of a call in the BTB. An entry not pushed since reset
    // may hold anything.
    function bit stack_may_hold(reference_thread th, int pos, word_t value);
      if (!th.ras_defined[pos] || th.ras[pos] == value) return 1'b1;
      if (th.ras_any[pos] && tables.could_push(value)) return 1'b1;
      if (th.has_alternative(pos, value)) return 1'b1;
      return 1'b0;
    endfunction

    // ---------------------------------------------------------------- fetch port
    // The first presentation of an entry commits its prediction. Every later
    // presentation of it must repeat the same fields. A return from a stack
    // entry never pushed since reset may give an unknown target, and the
    // thread's entries after it stay unchecked until a redirect restores it
    // from a known entry.
    function string present(int t, int index, word_t start, word_t target, bit [7:0] mask,
                            bit taken, bit target_unknown, bit payload_unknown, longint now);
      reference_thread th = thread[t];
      entry_t          e;
      block_t          b;
      int              low;
      int              high;
      int              chosen = -1;
      int              pos;
      string           why;

      if (!th.active) return $sformatf("thread %0d presents entry %0d while idle", t, index);
      if (index != int'(th.fetch_count % QUEUE_ENTRIES))
        return $sformatf("thread %0d presents entry %0d, next in queue order is %0d",
                         t, index, th.fetch_count % QUEUE_ENTRIES);
      if (th.unretired() >= HANDED_LIMIT)
        return $sformatf("thread %0d presents entry %0d while it holds %0d handed-over unretired entries",
                         t, index, th.unretired());

      if (th.pending) begin
        e = th.entries[index];
        if (e.unknown || target_unknown) return "";
        if (e.start != start || e.target != target || e.mask != mask || e.taken != taken)
          return $sformatf("thread %0d entry %0d changed while presented: start %h target %h mask %b taken %b, was %h %h %b %b",
                           t, index, start, target, mask, taken, e.start, e.target, e.mask, e.taken);
        return "";
      end

      e.count        = th.fetch_count;
      e.start        = start;
      e.target       = target;
      e.mask         = mask;
      e.taken        = taken;
      e.hist         = th.hist;
      e.ptr          = th.ptr;
      e.version      = th.version_lo;
      e.op           = STACK_NONE;
      e.unknown      = th.tainted;
      if (th.tainted) begin
        th.entries[index] = e;
        th.pending        = 1'b1;
        th.since_redirect++;
        unchecked_entries++;
        event_log[0][t].items.push_back(now);
        return "";
      end
      if (payload_unknown)
        return $sformatf("thread %0d entry %0d has unknown start, mask or taken", t, index);

      low  = th.version_lo;
      high = tables.visible(now - 1);
      if (high < low) high = low;
      pos  = (th.ptr + ras_depth - 1) % ras_depth;

      for (int v = low; v <= high; v++) begin
        b = tables.predict(th.addr, th.hist, v);
        if (b.mask != mask || b.taken != taken) continue;
        if (b.op == STACK_POP) begin
          if (th.ras_defined[pos] && (target_unknown || !stack_may_hold(th, pos, target))) continue;
        end else if (target_unknown || b.target != target) continue;
        chosen = v;
        break;
      end

      why = "";
      if (start != th.addr)
        why = $sformatf("thread %0d entry %0d start %h, expected %h", t, index, start, th.addr);
      else if (chosen < 0) begin
        block_t first = tables.predict(th.addr, th.hist, low);
        block_t last  = tables.predict(th.addr, th.hist, high);
        if (first.op == STACK_POP) first.target = th.ras[pos];
        if (last.op == STACK_POP) last.target = th.ras[pos];
        why = $sformatf("thread %0d entry %0d at %h: got target %h%s mask %b taken %b, expected target %h mask %b taken %b (table version %0d) or %h %b %b (version %0d)",
                        t, index, start, target, target_unknown ? " (unknown)" : "", mask, taken,
                        first.target, first.mask, first.taken, low, last.target, last.mask, last.taken, high);
      end
      if (chosen < 0) begin
        // resynchronize on what was seen so that one fault gives one report
        chosen = high;
        b = tables.predict(th.addr, th.hist, high);
        if (b.taken != taken || b.mask != mask) b.op = STACK_NONE;
      end

      e.version         = chosen;
      e.op              = b.op;
      th.entries[index] = e;
      th.pending        = 1'b1;
      th.version_lo     = chosen;
      th.since_redirect++;
      event_log[0][t].items.push_back(now);
      if (taken) taken_blocks++;

      if (b.op == STACK_PUSH) begin
        stack_write(th, th.ptr, b.push_value);
        ras_pushes++;
        if (th.ptr == ras_depth - 1) ras_push_wraps++;
        th.ptr = (th.ptr + 1) % ras_depth;
      end else if (b.op == STACK_POP) begin
        ras_pops++;
        if (th.ptr == 0) ras_pop_wraps++;
        if (!th.ras_defined[pos]) ras_undefined++;
        else if (th.ras_any[pos]) ras_loose++;
        else if (th.ras[pos] != target) ras_adopted++;
        if (target_unknown) th.tainted = 1'b1;
        else stack_write(th, pos, target);
        th.ptr = pos;
      end

      th.addr = target;
      th.hist = {th.hist[HISTORY_BITS-2:0], taken};
      return why;
    endfunction

    function string fetch_handshake(int t, int index, longint now);
      reference_thread th = thread[t];
      if (!th.pending) return $sformatf("thread %0d entry %0d handed over without being presented", t, index);
      th.pending = 1'b0;
      th.fetch_count++;
      event_log[1][t].items.push_back(now);
      if (th.unretired() > HANDED_LIMIT)
        return $sformatf("thread %0d holds %0d handed-over unretired entries", t, th.unretired());
      return "";
    endfunction

    // ---------------------------------------------------------------- squashed predictions
    // Predictions that were made but never handed over can have pushed onto
    // the stack. Every value they could have written is remembered as a
    // possible content of its stack entry.
    function void speculate(reference_thread th);
      speculation_t states[$];
      speculation_t next[$];
      speculation_t s;
      stack_write_t writes[$];
      int           steps = QUEUE_LIMIT + 1 - th.unretired();
      int           top   = tables.newest();

      if (th.tainted) begin
        foreach (th.ras_any[k]) th.ras_any[k] = 1'b1;
        return;
      end

      states.delete();
      writes.delete();
      s.addr    = th.addr;
      s.hist    = th.hist;
      s.ptr     = th.ptr;
      s.version = th.version_lo;
      for (int i = 0; i < MAX_RAS; i++) begin
        s.ras[i] = th.ras[i];
        s.own[i] = 1'b0;
      end
      states.push_back(s);

      for (int step = 0; step < steps && states.size() > 0; step++) begin
        next.delete();
        foreach (states[i]) begin
          for (int v = states[i].version; v <= top; v++) begin
            block_t b = tables.predict(states[i].addr, states[i].hist, v);
            word_t  values[$];
            int     pos = (states[i].ptr + ras_depth - 1) % ras_depth;
            values.delete();
            if (b.op == STACK_POP) begin
              if (states[i].own[pos]) values.push_back(states[i].ras[pos]);
              else if (th.ras_any[pos] || !th.ras_defined[pos]) begin
                speculation_overflows++;
                foreach (th.ras_any[k]) th.ras_any[k] = 1'b1;
                return;
              end else begin
                values.push_back(th.ras[pos]);
                th.alternatives(pos, values);
              end
            end else values.push_back(b.target);

            foreach (values[k]) begin
              speculation_t n = states[i];
              bit           seen = 1'b0;
              n.version = v;
              n.addr    = values[k];
              n.hist    = {n.hist[HISTORY_BITS-2:0], b.taken};
              if (b.op == STACK_PUSH) begin
                n.ras[n.ptr] = b.push_value;
                n.own[n.ptr] = 1'b1;
                writes.push_back('{n.ptr, b.push_value});
                n.ptr = (n.ptr + 1) % ras_depth;
              end else if (b.op == STACK_POP) n.ptr = pos;
              foreach (next[m]) begin
                bit same = next[m].addr == n.addr && next[m].hist == n.hist && next[m].ptr == n.ptr;
                for (int r = 0; r < ras_depth && same; r++)
                  same = next[m].own[r] == n.own[r] && (!n.own[r] || next[m].ras[r] == n.ras[r]);
                if (same) begin
                  if (n.version < next[m].version) next[m].version = n.version;
                  seen = 1'b1;
                  break;
                end
              end
              if (!seen) next.push_back(n);
            end
          end
        end
        if (next.size() > SPEC_LIMIT) begin
          speculation_overflows++;
          foreach (th.ras_any[k]) th.ras_any[k] = 1'b1;
          return;
        end
        states = next;
      end

      foreach (writes[k])
        if (!stack_may_hold(th, writes[k].pos, writes[k].value)) th.add_alternative(writes[k].pos, writes[k].value);
    endfunction

    // ---------------------------------------------------------------- redirect port
    // Entries written and never handed over, counted against PREDICTED
    function void note_flush(int t, reference_thread th, longint now);
      flush_t f;
      f.thread = t;
      f.at     = now;
      f.amount = QUEUE_LIMIT + 1 - th.unretired();
      flushes.push_back(f);
    endfunction

    // Returns "" when applied, or the reason for a protocol violation.
    function string redirect(int t, int index, word_t target, bit taken, longint now,
                             output bit applied);
      reference_thread th = thread[t];
      longint          k;
      entry_t          r;
      applied = 1'b0;

      if (!th.active) begin
        th.start(index, target);
        th.version_lo = tables.visible(now);
        event_log[2][t].items.push_back(now);
        status_bits[t].add(now, now + LAG_STATUS, 1'b1, 1'b0);
        applied = 1'b1;
        return "";
      end

      // restart before the first retire: as for an idle thread, after a flush
      if (th.restart_point(index)) begin
        speculate(th);
        note_flush(t, th, now);
        th.start(index, target);
        if (tables.visible(now) > th.version_lo) th.version_lo = tables.visible(now);
        event_log[2][t].items.push_back(now);
        restarts++;
        applied = 1'b1;
        return "";
      end

      k = th.find_redirect(index);
      if (k < 0) begin
        violations_redirect++;
        status_bits[STATUS_REDIRECT_ERROR + t].add(now, now + LAG_STATUS, 1'b1, 1'b0);
        return $sformatf("redirect of thread %0d names entry %0d outside retire %0d - 1 .. fetch %0d",
                         t, index, th.retire_count % QUEUE_ENTRIES, th.fetch_count % QUEUE_ENTRIES);
      end

      speculate(th);
      note_flush(t, th, now);
      if (k < th.retire_count) newest_retired_redirects++;

      r = th.entries[index];
      th.tainted        = r.unknown;
      th.fetch_count    = k + 1;
      th.pending        = 1'b0;
      th.addr           = target;
      th.hist           = {r.hist[HISTORY_BITS-2:0], taken};
      th.ptr            = r.ptr;
      th.since_redirect = 0;
      if (tables.visible(now) > th.version_lo) th.version_lo = tables.visible(now);
      event_log[2][t].items.push_back(now);
      applied = 1'b1;
      return "";
    endfunction

    // ---------------------------------------------------------------- retire update port
    function string update(int t, int index, bit train, branch_t branch[2], longint now,
                           output bit applied);
      reference_thread th = thread[t];
      longint          k;
      entry_t          u;
      applied = 1'b0;

      k = th.active ? th.find(index) : -1;
      if (k < 0) begin
        violations_update++;
        status_bits[STATUS_UPDATE_ERROR + t].add(now, now + LAG_STATUS, 1'b1, 1'b0);
        if (!th.active) return $sformatf("update of idle thread %0d", t);
        return $sformatf("update of thread %0d names entry %0d outside retire %0d .. fetch %0d",
                         t, index, th.retire_count % QUEUE_ENTRIES, th.fetch_count % QUEUE_ENTRIES);
      end

      th.retire_count = k + 1;
      applied = 1'b1;
      if (train) begin
        u = th.entries[index];
        tables.train(u.start, u.hist, branch);
        event_log[3][t].items.push_back(now);
        begin
          span_t span;
          span.thread = t;
          span.lo     = now;
          span.hi     = NEVER;
          trainings.push_back(span);
        end
        if (u.unknown) return $sformatf("training from thread %0d entry %0d, whose start and history are unknown", t, index);
      end
      return "";
    endfunction

    // ---------------------------------------------------------------- counters
    function int count_between(int which, int t, longint after, longint upto);
      return event_log[which][t].count_between(after, upto);
    endfunction

    function int events(int which, int t);
      return event_log[which][t].items.size();
    endfunction

    // The last clear that every sample from this address handshake on sees,
    // and whether another clear may land between the two handshakes.
    function void clear_window(longint address_edge, longint data_edge, output clear_t sure,
                               output bit concurrent);
      sure.lo = -NEVER;
      sure.hi = -NEVER;
      sure.clean = 1'b1;
      concurrent = 1'b0;
      foreach (clears[i]) begin
        if (clears[i].hi <= address_edge) begin
          if (clears[i].hi >= sure.hi) sure = clears[i];
        end else if (clears[i].lo <= data_edge) concurrent = 1'b1;
      end
    endfunction

    function void counter_bounds(int t, int which, longint address_edge, longint data_edge,
                                 output longint low, output longint high);
      clear_t sure;
      bit     concurrent;
      longint lag;
      clear_window(address_edge, data_edge, sure, concurrent);
      lag = LAG_PORT;
      if (which == 3) begin
        low  = 0;
        high = 0;
        foreach (trainings[i]) begin
          if (trainings[i].thread != t) continue;
          if (trainings[i].lo > sure.hi && trainings[i].hi != NEVER && trainings[i].hi + lag <= address_edge) low++;
          if ((trainings[i].hi == NEVER || trainings[i].hi + lag > sure.lo) && trainings[i].lo <= data_edge) high++;
        end
      end else if (which == 0) begin
        int flushed = 0;
        foreach (flushes[i])
          if (flushes[i].thread == t && flushes[i].at > sure.lo - LAG_PORT) flushed += flushes[i].amount;
        low  = sure.clean ? count_between(0, t, sure.hi, address_edge) : 0;
        high = count_between(0, t, sure.lo - LAG_PORT, data_edge) + QUEUE_ENTRIES + 1 + flushed;
      end else begin
        low  = count_between(which, t, sure.hi, address_edge - lag);
        high = count_between(which, t, sure.lo - lag, data_edge);
      end
      if (concurrent) low = 0;
    endfunction

    // ---------------------------------------------------------------- AXI writes
    function void write_accepted(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe, longint now);
      if (!register_mapped(addr)) return;
      case (addr)
        REG_CONTROL:
          if (strobe[0]) begin
            control_value = data[3:0];
            for (int i = 0; i < 4; i++) control_bits[i].add(now + 1, NEVER, data[i], 1'b1);
          end
        REG_STATUS:
          for (int t = 0; t < THREADS; t++) begin
            if (strobe[0] && data[STATUS_REDIRECT_ERROR + t])
              status_bits[STATUS_REDIRECT_ERROR + t].add(now + 1, NEVER, 1'b0, 1'b1);
            if (strobe[1] && data[STATUS_UPDATE_ERROR + t])
              status_bits[STATUS_UPDATE_ERROR + t].add(now + 1, NEVER, 1'b0, 1'b1);
          end
        REG_COUNTER_CLEAR:
          if (strobe[0] && data[0]) begin
            clear_t c;
            c.lo = now;
            c.hi = NEVER;
            c.clean = 1'b0;
            clears.push_back(c);
          end
        default: ;
      endcase
    endfunction

    function void write_completed(longint now);
      foreach (control_bits[i]) control_bits[i].close_pending(now + 1);
      foreach (status_bits[i]) status_bits[i].close_pending(now + 1);
      foreach (clears[i]) if (clears[i].hi == NEVER) clears[i].hi = now + 1;
    endfunction

    function bit [1:0] expected_response(bit [11:0] addr);
      return register_mapped(addr) ? 2'b00 : 2'b10;
    endfunction

    // ---------------------------------------------------------------- AXI reads
    function string check_read(bit [11:0] addr, bit [31:0] data, bit [1:0] resp,
                               longint address_edge, longint data_edge);
      bit [1:0] want = expected_response(addr);
      if (resp != want)
        return $sformatf("read of 0x%03h gave response %0d, expected %0d", addr, resp, want);
      if (!register_mapped(addr)) begin
        if (data != 32'd0) return $sformatf("read of unmapped 0x%03h gave data %h, expected 0", addr, data);
        return "";
      end

      if (in_core_reset(address_edge)) begin
        if (addr == REG_STATUS && data != 32'd0)
          return $sformatf("STATUS reads %h with its address taken in core reset, expected 0", data);
        if (addr >= REG_COUNTERS && data != 32'd0)
          return $sformatf("counter 0x%03h reads %0d with its address taken in core reset, expected 0", addr, data);
      end

      case (addr)
        REG_ID:
          if (data != ID_VALUE) return $sformatf("ID reads %h", data);
        REG_CONTROL: begin
          if (data[31:4] != 0) return $sformatf("CONTROL reads %h, bits 31:4 must be zero", data);
          for (int i = 0; i < 4; i++)
            if (!control_bits[i].allowed(address_edge, address_edge)[data[i]])
              return $sformatf("CONTROL reads %h, bit %0d not expected", data, i);
        end
        REG_STATUS:
          for (int i = 0; i < 32; i++) begin
            bit [1:0] ok;
            if (i > 11 && i != STATUS_TABLES_READY) ok = 2'b01;
            else ok = status_bits[i].allowed(address_edge, data_edge);
            if (!ok[data[i]])
              return $sformatf("STATUS reads %h, bit %0d should not be %0d", data, i, data[i]);
          end
        REG_COUNTER_CLEAR: ;
        default: begin
          int     t     = int'(addr[5:4]);
          int     which = int'(addr[3:2]);
          longint low;
          longint high;
          counter_bounds(t, which, address_edge, data_edge, low, high);
          if (longint'(data) < low || longint'(data) > high)
            return $sformatf("counter 0x%03h reads %0d, expected %0d .. %0d", addr, data, low, high);
        end
      endcase
      return "";
    endfunction
  endclass

endpackage
