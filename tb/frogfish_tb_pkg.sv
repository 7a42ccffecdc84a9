// ============================================================================
// frogfish_tb_pkg.sv : synthetic program and back-end model for the testbench
// ============================================================================
package frogfish_tb_pkg;
  import frogfish_pkg::*;
  import frogfish_reference::*;

  // ---------------------------------------------------------------- random numbers
  // Own generator, so that a seed gives the same run in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % longint'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // ---------------------------------------------------------------- outcome patterns
  typedef enum int {
    ALWAYS_TAKEN, NEVER_TAKEN, LOOP, ALTERNATE, MOSTLY_TAKEN, RARELY_TAKEN, LOOP_EXIT
  } pattern_e;

  typedef struct {
    int        count;
    bit [2:0]  slot[3];
    bit [1:0]  kind[3];
    word_t     target[3];
    pattern_e  pattern[3];
    int        period[3];
  } block_info_t;

  // ==========================================================================
  // Program
  // ==========================================================================
  // Branch layout depends only on the block address, so that every thread
  // trains the same type at the same slot.
  class frogfish_program;
    block_info_t blocks[bit [42:0]];
    word_t       home;
    word_t       starts[$];
    int          executions[longint];

    function new();
      home = 46'h0000_0040_0000;
    endfunction

    function block_info_t lookup(word_t a);
      block_info_t b;
      if (blocks.exists(a[45:3])) return blocks[a[45:3]];
      b.count      = 1;
      b.slot[0]    = 3'd7;
      b.kind[0]    = BRANCH_JUMP;
      b.target[0]  = home;
      b.pattern[0] = ALWAYS_TAKEN;
      b.period[0]  = 1;
      return b;
    endfunction

    function void add_branch(word_t block, bit [2:0] slot, bit [1:0] kind, word_t target,
                             pattern_e pattern = ALWAYS_TAKEN, int period = 4);
      block_info_t b;
      int          at;
      if (blocks.exists(block[45:3])) b = blocks[block[45:3]];
      else b.count = 0;
      at = b.count;
      for (int i = 0; i < b.count; i++)
        if (slot < b.slot[i]) begin
          at = i;
          break;
        end
      for (int i = b.count; i > at; i--) begin
        b.slot[i] = b.slot[i-1];
        b.kind[i] = b.kind[i-1];
        b.target[i] = b.target[i-1];
        b.pattern[i] = b.pattern[i-1];
        b.period[i] = b.period[i-1];
      end
      b.slot[at]    = slot;
      b.kind[at]    = kind;
      b.target[at]  = target;
      b.pattern[at] = pattern;
      b.period[at]  = period;
      b.count++;
      blocks[block[45:3]] = b;
    endfunction

    function void add_empty(word_t block);
      block_info_t b;
      b.count = 0;
      blocks[block[45:3]] = b;
    endfunction

    // ---------------------------------------------------------------- random code
    // A region is a row of functions of six blocks each. Branches stay in
    // their function and go forward, except loops, which exit by their
    // pattern. Calls go to later functions, so that call depth is bounded by
    // the function count. The first function loops back to the region start,
    // and a rare far jump leaves for another region whose upper address bits
    // the BTB cannot hold.
    function void add_region(word_t base, int size, word_t far_region);
      int functions = size / 6;
      starts.push_back(base);
      for (int f = 0; f < functions; f++)
        for (int j = 0; j < 6; j++) begin
          word_t    block = block_at(base, f * 6 + j);
          int       roll  = pick(0, 99);
          int       count = roll < 25 ? 0 : roll < 70 ? 1 : roll < 94 ? 2 : 3;
          bit [7:0] used  = '0;
          add_empty(block);
          if (j == 5) begin
            if (f == 0 || f == functions - 1) add_branch(block, 3'd7, BRANCH_JUMP, base);
            else add_branch(block, 3'd7, BRANCH_RETURN, '0);
            used[7] = 1'b1;
            count = count > 1 ? 1 : count;
          end
          for (int n = 0; n < count; n++) begin
            bit [2:0] slot;
            int       kind_roll = pick(0, 99);
            bit [1:0] kind;
            word_t    target;
            pattern_e pattern = ALWAYS_TAKEN;
            do slot = 3'(pick(0, 7)); while (used[slot]);
            used[slot] = 1'b1;
            kind = kind_roll < 55 ? BRANCH_CONDITIONAL : kind_roll < 70 ? BRANCH_JUMP :
                   kind_roll < 92 && f < functions - 2 ? BRANCH_CALL : kind_roll < 92 ? BRANCH_JUMP :
                   f == 0 ? BRANCH_CONDITIONAL : BRANCH_RETURN;
            target = j < 5 ? block_at(base, f * 6 + pick(j + 1, 5)) + word_t'(pick(0, 3)) : block + 46'd7;
            if (kind == BRANCH_CALL) target = block_at(base, 6 * pick(f + 1, functions - 2));
            if (kind == BRANCH_JUMP && chance(3)) target = far_region;
            if (kind == BRANCH_CONDITIONAL) begin
              pattern = pattern_e'(pick(0, 6));
              if (chance(30)) begin
                target = block_at(base, f * 6 + pick(0, j)) + word_t'(pick(0, 3));
                if (pattern == ALWAYS_TAKEN || pattern == MOSTLY_TAKEN) pattern = LOOP;
              end
            end
            add_branch(block, slot, kind, target, pattern, 2 + pick(0, 6));
          end
        end
    endfunction

    function word_t block_at(word_t base, int i);
      return {base[45:3] + 43'(i), 3'b000};
    endfunction

    // ---------------------------------------------------------------- outcomes
    function bit direction(int t, word_t block, int n, block_info_t b);
      longint key = {1'b0, block[45:3], b.slot[n], 2'(t)};
      int     k;
      if (!executions.exists(key)) executions[key] = 0;
      k = executions[key]++;
      case (b.pattern[n])
        ALWAYS_TAKEN: return 1'b1;
        NEVER_TAKEN:  return 1'b0;
        LOOP:         return (k % b.period[n]) != b.period[n] - 1;
        ALTERNATE:    return k[0];
        MOSTLY_TAKEN: return chance(85);
        LOOP_EXIT:    return (k % b.period[n]) == b.period[n] - 1;
        default:      return chance(20);
      endcase
    endfunction
  endclass

  // ==========================================================================
  // Back-end records
  // ==========================================================================
  class backend_entry;
    longint   count;
    int       index;
    word_t    start;
    word_t    target;
    bit [7:0] mask;
    bit       taken;
    bit       wrong;
    bit       mispredicted;
    bit       want_training;
    bit       unknown;
    int       branches;
    branch_t  branch[2];
    word_t    next_pc;
    bit       next_taken;
    word_t    stack_after[$];
    longint   ready_edge;
  endclass

  // ==========================================================================
  // Back end of one thread
  // ==========================================================================
  // The back end executes the program along the path that the entries give.
  // The first entry whose block disagrees with the program is marked
  // mispredicted, and the entries after it are on the wrong path until the
  // redirect lands.
  class backend_thread;
    int              id;
    frogfish_program code;
    backend_entry    handed[$];
    backend_entry    last_retired;
    word_t           pc;
    word_t           stack[$];
    bit              wrong_path;
    bit              follow_program;
    int              stack_limit;

    bit              redirect_due;
    longint          redirect_count;
    word_t           redirect_target;
    bit              redirect_taken;
    longint          redirect_edge;

    int              mispredicts;
    int              deepest_stack;

    function new(int thread_id, frogfish_program p);
      id             = thread_id;
      code        = p;
      follow_program = 1'b1;
      stack_limit    = 64;
      reset();
    endfunction

    function void reset();
      handed.delete();
      last_retired = null;
      stack.delete();
      pc           = '0;
      wrong_path   = 1'b0;
      redirect_due = 1'b0;
    endfunction

    function void started(word_t target);
      handed.delete();
      last_retired = null;
      stack.delete();
      pc           = target;
      wrong_path   = 1'b0;
      redirect_due = 1'b0;
    endfunction

    // handed-over entries and the newest retired one
    function backend_entry find(longint count);
      foreach (handed[i]) if (handed[i].count == count) return handed[i];
      if (last_retired != null && last_retired.count == count) return last_retired;
      return null;
    endfunction

    function backend_entry newest();
      if (handed.size() == 0) return null;
      return handed[handed.size() - 1];
    endfunction

    // ---------------------------------------------------------------- hand-over
    // An entry whose contents the model cannot know is never trained or named
    // by a redirect.
    function void handover(longint count, int index, word_t start, word_t target, bit [7:0] mask,
                           bit taken, longint now, int latency, int train_percent, bit unknown);
      backend_entry e = new();
      int           s0 = int'(start[2:0]);
      int           predicted_slot = 8;
      block_info_t  b = code.lookup(start);

      e.count      = count;
      e.index      = index;
      e.start      = start;
      e.target     = target;
      e.mask       = mask;
      e.taken      = taken;
      e.ready_edge = now + latency;
      e.branches   = 0;
      e.wrong      = wrong_path;
      e.unknown    = unknown;
      e.branch[0].valid = 1'b0;
      e.branch[1].valid = 1'b0;
      handed.push_back(e);
      if (e.wrong) return;

      if (!follow_program) begin
        // accept the prediction and report the program's branches inside it
        for (int s = 7; s >= 0; s--) if (mask[s]) begin
          predicted_slot = s;
          break;
        end
        for (int n = 0; n < b.count && e.branches < 2; n++) begin
          branch_t r;
          if (int'(b.slot[n]) < s0 || int'(b.slot[n]) > predicted_slot) continue;
          r.valid  = 1'b1;
          r.slot   = b.slot[n];
          r.kind   = b.kind[n];
          r.taken  = b.kind[n] == BRANCH_CONDITIONAL ? code.direction(id, start, n, b) : 1'b1;
          r.target = b.target[n];
          e.branch[e.branches++] = r;
        end
        e.want_training = e.branches > 0 && chance(train_percent) && !unknown;
        pc = target;
        return;
      end

      if (start != pc) begin
        // the path left the program without a visible reason; recover on it
        pc = start;
      end

      if (taken)
        for (int s = 7; s >= 0; s--) if (mask[s]) begin
          predicted_slot = s;
          break;
        end

      e.next_pc    = {start[45:3] + 43'd1, 3'b000};
      e.next_taken = 1'b0;
      for (int n = 0; n < b.count; n++) begin
        branch_t r;
        int      slot = int'(b.slot[n]);
        if (slot < s0) continue;
        if (slot > predicted_slot) break;
        r.valid  = 1'b1;
        r.slot   = b.slot[n];
        r.kind   = b.kind[n];
        r.taken  = b.kind[n] == BRANCH_CONDITIONAL ? code.direction(id, start, n, b) : 1'b1;
        r.target = b.target[n];
        if (b.kind[n] == BRANCH_RETURN) r.target = stack.size() > 0 ? stack[$] : code.home;
        if (e.branches < 2) e.branch[e.branches] = r;
        e.branches++;
        if (r.taken) begin
          if (b.kind[n] == BRANCH_CALL) begin
            if (stack.size() >= stack_limit) void'(stack.pop_front());
            stack.push_back(block_base(start) + word_t'(slot + 1));
          end
          if (b.kind[n] == BRANCH_RETURN && stack.size() > 0) void'(stack.pop_back());
          if (stack.size() > deepest_stack) deepest_stack = stack.size();
          e.next_pc    = r.target;
          e.next_taken = 1'b1;
          e.mispredicted = !(taken && predicted_slot == slot && target == r.target);
          break;
        end
        if (slot == predicted_slot) begin
          // predicted taken, resolved not taken
          e.next_pc      = start + word_t'(slot - s0 + 1);
          e.next_taken   = 1'b0;
          e.mispredicted = 1'b1;
          break;
        end
      end
      if (!e.next_taken && taken && predicted_slot < 8 && !e.mispredicted) begin
        // predicted taken at a slot that holds no branch of the program
        e.next_pc      = start + word_t'(predicted_slot - s0 + 1);
        e.mispredicted = 1'b1;
      end
      if (e.branches > 2) e.branches = 2;
      e.stack_after = stack;
      pc = e.next_pc;
      e.want_training = !unknown && (e.mispredicted || (e.branches > 0 && chance(train_percent)));
      if (e.mispredicted) begin
        mispredicts++;
        wrong_path      = 1'b1;
        redirect_due    = 1'b1;
        redirect_count  = count;
        redirect_target = e.next_pc;
        redirect_taken  = e.next_taken;
        redirect_edge   = e.ready_edge;
      end
    endfunction

    // ---------------------------------------------------------------- port events
    function void redirected(longint count, word_t target);
      backend_entry r = find(count);
      while (handed.size() > 0 && handed[handed.size() - 1].count > count) void'(handed.pop_back());
      wrong_path = 1'b0;
      pc         = target;
      if (r != null) stack = r.stack_after;
      if (redirect_due && redirect_count >= count) redirect_due = 1'b0;
      if (r != null) r.mispredicted = 1'b0;
    endfunction

    // A retire past a pending mispredict leaves no entry to redirect at, so
    // the back end follows the path the entries take from there on.
    function void retired(longint count);
      while (handed.size() > 0 && handed[0].count <= count) last_retired = handed.pop_front();
      if (redirect_due && redirect_count <= count) accept_path();
    endfunction

    function void accept_all();
      follow_program = 1'b0;
      accept_path();
    endfunction

    function void accept_path();
      redirect_due = 1'b0;
      wrong_path   = 1'b0;
      foreach (handed[i]) begin
        handed[i].wrong        = 1'b0;
        handed[i].mispredicted = 1'b0;
      end
    endfunction

    // Entries that may retire now, oldest first: complete, on the right path
    // and not waiting for their own redirect.
    function int retirable(longint now);
      int n = 0;
      foreach (handed[i]) begin
        if (handed[i].wrong || handed[i].mispredicted || handed[i].ready_edge > now) break;
        n++;
      end
      return n;
    endfunction
  endclass

endpackage
