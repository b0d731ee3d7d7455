package oau_tb_pkg;

  // SIZES
  localparam int LINE_BYTES = 128;
  localparam int CACHE_ENTRIES = 32;
  localparam int TICKET_COUNT = 256;
  localparam int MAX_SIZE = 128;
  localparam int CREDITS = 8;
  localparam int MERGE_LIMIT = 4;                        // tickets in one L2 line write
  localparam int RELEASE_BOUND = 12;                     // last window write to the line on l2w
  localparam longint unsigned COUNT_MAX = 64'hFFFF_FFFF;

  // RECORD PATH
  localparam int REC_LATENCY = 7;                        // acceptance to the slice ports
  localparam int WINDOW_WRITE_DELAY = REC_LATENCY + 2;   // acceptance to the macro write

  // L2 WRITE STALL COUNT
  localparam int COMPLETE_DELAY = 11;                    // acceptance to a complete ticket at the head
  localparam int DECISION_DELAY = 6;                     // decision to send a line to its l2w_valid
  localparam int STALL_VISIBLE = 2;                      // stall cycle to the first read that counts it

  // FAILURES
  int unsigned failures;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // L2 COUNTER WORDS
  function automatic logic [55:0] default_word(logic [47:0] counter);
    return {counter[29:6], 32'h0};
  endfunction

  typedef struct packed {
    logic        write;
    logic [47:0] counter;
    logic [31:0] offset;
  } fill_request_t;

  // Counter cache as the unit must keep it: 32 entries, least recently used
  // victim, write-back before the fill read on one ordered port.
  class oau_counter_model;
    logic [55:0]   l2_words [logic [47:0]];
    logic [55:0]   cached [logic [47:0]];
    logic [47:0]   lru [$];                     // least recent first
    fill_request_t expected [$];
    logic [31:0]   flush_expected [logic [47:0]];
    int unsigned   flush_seen;
    bit            flush_open;

    function logic [55:0] word(logic [47:0] counter);
      if (l2_words.exists(counter))
        return l2_words[counter];
      return default_word(counter);
    endfunction

    function void set_word(logic [47:0] counter, logic [23:0] base, logic [31:0] offset);
      l2_words[counter] = {base, offset};
    endfunction

    function void core_reset();
      cached.delete();
      lru.delete();
      expected.delete();
      flush_expected.delete();
      flush_open = 0;
    endfunction

    function void touch(logic [47:0] counter);
      foreach (lru[i]) begin
        if (lru[i] == counter) begin
          lru.delete(i);
          break;
        end
      end
      lru.push_back(counter);
    endfunction

    function bit reserve(logic [47:0] counter, int size, output logic [23:0] base,
                         output logic [31:0] offset);
      bit hit;
      logic [55:0] entry;
      hit = cached.exists(counter);
      if (!hit) begin
        if (lru.size() == CACHE_ENTRIES) begin
          logic [47:0] victim;
          victim = lru.pop_front();
          expected.push_back({1'b1, victim, cached[victim][31:0]});
          l2_words[victim] = {word(victim)[55:32], cached[victim][31:0]};
          cached.delete(victim);
        end
        expected.push_back({1'b0, counter, 32'h0});
        cached[counter] = word(counter);
      end
      touch(counter);
      entry = cached[counter];
      base = entry[55:32];
      offset = entry[31:0];
      cached[counter] = {entry[55:32], entry[31:0] + 32'(size)};
      return hit;
    endfunction

    // A flush writes back every valid counter, in any order
    function void flush_begin();
      flush_expected.delete();
      flush_seen = 0;
      flush_open = 1;
      foreach (cached[counter])
        flush_expected[counter] = cached[counter][31:0];
    endfunction

    function void flush_performed();
      foreach (cached[counter])
        l2_words[counter] = {word(counter)[55:32], cached[counter][31:0]};
      cached.delete();
      lru.delete();
    endfunction

    function void flush_refused();
      if (flush_seen != 0)
        fail($sformatf("flush answered with error but %0d write-backs were sent", flush_seen));
      flush_expected.delete();
      flush_open = 0;
    endfunction

    function void flush_end();
      if (flush_expected.size() != 0)
        fail($sformatf("flush ended with %0d counters not written back", flush_expected.size()));
      flush_open = 0;
    endfunction

    function void check_request(logic write, logic [47:0] counter, logic [31:0] offset);
      fill_request_t head;
      if (write && flush_open && flush_expected.exists(counter)) begin
        if (offset != flush_expected[counter])
          fail($sformatf("flush write-back of counter %h with offset %h, expected %h",
                         counter, offset, flush_expected[counter]));
        flush_expected.delete(counter);
        flush_seen++;
        return;
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected l2f request: write %0d counter %h offset %h", write, counter, offset));
        return;
      end
      head = expected.pop_front();
      if (head != {write, counter, offset})
        fail($sformatf("l2f request write %0d counter %h offset %h, expected write %0d counter %h offset %h",
                       write, counter, offset, head.write, head.counter, head.offset));
    endfunction
  endclass

  // TICKET_COUNT AND BYTES
  typedef struct {
    logic [47:0] counter;
    logic [53:0] address;          // byte address of the first reserved byte
    int          size;
    logic [23:0] wave;
    bit          recorded;
    bit          poison;
    int          remaining;
    longint      accept_cycle;
    longint      write_cycle;
    bit          delivered_any;
    logic [53:0] last_address;
    longint      complete_cycle;
    bit          decided;              // the line with its last bytes is decided
    longint      decision_cycle;
    int          decision_tickets;     // tickets carried by that line
  } ticket_t;

  typedef struct {
    logic [7:0]      value;
    longint unsigned serial;
  } pending_byte_t;

  typedef struct {
    int              bytes;
    longint unsigned first_sequence;
    longint unsigned last_sequence;
    int              tickets;
    longint          write_cycle;          // latest window write among its tickets
    longint          earlier_write_cycle;  // latest window write of any earlier ticket
  } line_info_t;

  // Every reserved byte once, at its address, in ticket order, with poison
  class oau_scoreboard;
    ticket_t         tickets [longint unsigned];
    pending_byte_t   pending [logic [53:0]];
    longint unsigned tail;
    longint unsigned oldest;              // all lower sequences recorded and delivered
    longint unsigned prefix_sequence;
    longint          prefix_write_cycle;

    longint unsigned drop_count;
    longint unsigned mismatch_count;
    longint unsigned parity_count;
    longint unsigned size_count;
    longint unsigned stale_fill_count;
    longint unsigned line_count;
    bit              drop_valid;
    logic [7:0]      drop_ticket;
    logic [23:0]     drop_wave;

    longint unsigned total_reservations;
    longint unsigned total_records;
    longint unsigned total_drops;
    longint unsigned total_lines;
    longint unsigned total_bytes;

    // l2w_credit and l2w_valid cycles since power-on, and stall cycles since
    // the first cycle seen, each up to and including the cycle that indexes
    // it, counted from the cycle before the first. The bench's cycle number
    // may start anywhere in a run from a random state.
    longint          origin;
    bit              started;
    longint          credit_sum [$];
    longint          valid_sum [$];
    longint          stall_sum [$];
    longint          stall_evaluated;
    longint unsigned stall_head;
    bit              stall_bytes_seen;
    longint          stall_bytes_decision;
    int              stall_bytes_tickets;
    bit              stall_zero_seen;
    longint          stall_zero_pass;
    longint          stall_base_low;       // the count holds stall cycles after the base
    longint          stall_base_high;

    function new();
      credit_sum.push_back(0);
      valid_sum.push_back(0);
      stall_sum.push_back(0);
    endfunction

    function void core_reset();
      tickets.delete();
      pending.delete();
      tail = 0;
      oldest = 0;
      prefix_sequence = 0;
      prefix_write_cycle = 0;
      drop_count = 0;
      mismatch_count = 0;
      parity_count = 0;
      size_count = 0;
      stale_fill_count = 0;
      line_count = 0;
      drop_valid = 0;
      drop_ticket = 0;
      drop_wave = 0;
      stall_head = 0;
      stall_bytes_seen = 0;
      stall_zero_seen = 0;
    endfunction

    function automatic longint unsigned saturate(longint unsigned value);
      return value >= COUNT_MAX ? COUNT_MAX : value + 1;
    endfunction

    function longint unsigned reserve(logic [47:0] counter, logic [23:0] base, logic [31:0] offset,
                                      int size_requested, logic [23:0] wave, longint cycle);
      ticket_t entry;
      entry = '{default: 0};
      if (size_requested > MAX_SIZE)
        size_count = saturate(size_count);
      entry.counter = counter;
      entry.address = {base, 30'h0} + 54'(offset);
      entry.size = size_requested > MAX_SIZE ? MAX_SIZE : size_requested;
      entry.wave = wave;
      entry.accept_cycle = cycle;
      tickets[tail] = entry;
      tail++;
      total_reservations++;
      return tail - 1;
    endfunction

    function bit awaiting(logic [7:0] ticket, output longint unsigned serial);
      longint unsigned distance;
      serial = 0;
      if (tail == 0)
        return 0;
      distance = ((tail - 1) - longint'(ticket)) % longint'(TICKET_COUNT);
      if (distance > tail - 1)
        return 0;
      serial = tail - 1 - distance;
      return tickets.exists(serial) && !tickets[serial].recorded;
    endfunction

    function bit in_flight();
      return oldest != tail;
    endfunction

    function bit all_recorded();
      for (longint unsigned s = oldest; s < tail; s++)
        if (!tickets[s].recorded)
          return 0;
      return 1;
    endfunction

    function void advance();
      while (oldest < tail && tickets[oldest].recorded && tickets[oldest].remaining == 0)
        oldest++;
    endfunction

    // Returns 1 when the record is written, 0 when it is dropped
    function bit record(logic [7:0] ticket, logic [1023:0] data, logic [31:0] mask,
                        logic [31:0] parity, logic [23:0] wave, longint cycle);
      longint unsigned serial;
      ticket_t entry;
      logic [7:0] stream [$];
      int lanes;
      bit parity_bad;
      if (!awaiting(ticket, serial)) begin
        drop_count = saturate(drop_count);
        total_drops++;
        if (!drop_valid) begin
          drop_valid = 1;
          drop_ticket = ticket;
          drop_wave = wave;
        end
        return 0;
      end
      entry = tickets[serial];
      entry.recorded = 1;
      entry.write_cycle = cycle + longint'(WINDOW_WRITE_DELAY);
      entry.complete_cycle = cycle + longint'(COMPLETE_DELAY);
      lanes = $countones(mask);
      if (lanes != (entry.size + 3) / 4)
        mismatch_count = saturate(mismatch_count);
      parity_bad = 0;
      for (int i = 0; i < 32; i++) begin
        if (mask[i]) begin
          if ((^data[32*i +: 32]) ^ parity[i])
            parity_bad = 1;
          for (int j = 0; j < 4; j++)
            stream.push_back(data[32*i + 8*j +: 8]);
        end
      end
      if (parity_bad) begin
        parity_count = saturate(parity_count);
        entry.poison = 1;
      end
      for (int i = 0; i < entry.size; i++) begin
        logic [53:0] address;
        address = entry.address + 54'(i);
        if (pending.exists(address))
          fail($sformatf("bench: byte %h reserved by ticket %0d while still pending", address, serial));
        pending[address] = '{value: i < stream.size() ? stream[i] : 8'h00, serial: serial};
      end
      entry.remaining = entry.size;
      tickets[serial] = entry;
      total_records++;
      advance();
      return 1;
    endfunction

    function line_info_t line(logic [46:0] line_address, logic [127:0] enable, logic [1023:0] data,
                              logic poison, longint cycle = 0);
      line_info_t info;
      bit expected_poison;
      bit carried [longint unsigned];
      longint unsigned finished [$];
      info = '{default: 0};
      expected_poison = 0;
      line_count = saturate(line_count);
      total_lines++;
      if (enable == '0)
        fail($sformatf("line %h sent without an enabled byte", line_address));
      for (int b = 0; b < LINE_BYTES; b++) begin
        logic [53:0] address;
        pending_byte_t expected;
        if (!enable[b])
          continue;
        address = {line_address, 7'(b)};
        if (!pending.exists(address)) begin
          fail($sformatf("byte %h enabled but not reserved, or sent twice (line %h)", address, line_address));
          continue;
        end
        expected = pending[address];
        pending.delete(address);
        if (data[8*b +: 8] !== expected.value)
          fail($sformatf("byte %h of ticket %0d is %h, expected %h", address, expected.serial,
                         data[8*b +: 8], expected.value));
        if (tickets[expected.serial].delivered_any && address < tickets[expected.serial].last_address)
          fail($sformatf("ticket %0d byte %h sent after a higher byte", expected.serial, address));
        tickets[expected.serial].delivered_any = 1;
        tickets[expected.serial].last_address = address;
        tickets[expected.serial].remaining--;
        if (tickets[expected.serial].remaining == 0)
          finished.push_back(expected.serial);
        expected_poison |= tickets[expected.serial].poison;
        if (info.bytes == 0 || expected.serial < info.first_sequence)
          info.first_sequence = expected.serial;
        if (info.bytes == 0 || expected.serial > info.last_sequence)
          info.last_sequence = expected.serial;
        if (tickets[expected.serial].write_cycle > info.write_cycle)
          info.write_cycle = tickets[expected.serial].write_cycle;
        carried[expected.serial] = 1;
        info.bytes++;
        total_bytes++;
      end
      if (info.bytes == 0)
        return info;
      info.tickets = carried.num();
      if (info.tickets > MERGE_LIMIT)
        fail($sformatf("line %h carries bytes of %0d tickets, at most %0d allowed", line_address, info.tickets,
                       MERGE_LIMIT));
      if (poison !== expected_poison)
        fail($sformatf("line %h poison %b, expected %b", line_address, poison, expected_poison));
      foreach (finished[i]) begin
        tickets[finished[i]].decided = 1;
        tickets[finished[i]].decision_cycle = cycle - longint'(DECISION_DELAY);
        tickets[finished[i]].decision_tickets = info.tickets;
      end
      advance();
      if (oldest < info.last_sequence)
        fail($sformatf("line %h carries ticket %0d while ticket %0d is not complete at L2",
                       line_address, info.last_sequence, oldest));
      while (prefix_sequence <= info.last_sequence && prefix_sequence < tail) begin
        if (tickets[prefix_sequence].write_cycle > prefix_write_cycle)
          prefix_write_cycle = tickets[prefix_sequence].write_cycle;
        prefix_sequence++;
      end
      info.earlier_write_cycle = prefix_write_cycle;
      return info;
    endfunction

    // L2 WRITE STALL COUNT
    // Port traffic of each cycle, in every cycle; power-on clears the link's
    // credit count
    function void l2w_cycle(longint cycle, bit credit, bit valid, bit power_on);
      if (!started) begin
        started = 1;
        origin = cycle - 1;
        stall_evaluated = origin;
        stall_base_low = origin;
        stall_base_high = origin;
      end
      while (credit_sum.size() < cycle - origin) begin
        credit_sum.push_back(credit_sum[$]);
        valid_sum.push_back(valid_sum[$]);
      end
      credit_sum.push_back(power_on ? 0 : credit_sum[$] + longint'(credit));
      valid_sum.push_back(power_on ? 0 : valid_sum[$] + longint'(valid));
    endfunction

    // Moves the head past the tickets released by cycle t. A ticket with bytes
    // goes in the cycle after the decision on its last line, one of size zero
    // in the cycle after it passes.
    function void stall_advance(longint t);
      while (stall_head < tail && tickets[stall_head].recorded) begin
        if (tickets[stall_head].size > 0) begin
          if (!tickets[stall_head].decided || tickets[stall_head].decision_cycle + 1 > t)
            break;
          stall_bytes_seen = 1;
          stall_bytes_decision = tickets[stall_head].decision_cycle;
          stall_bytes_tickets = tickets[stall_head].decision_tickets;
        end else begin
          longint pass;
          pass = tickets[stall_head].complete_cycle;
          if (stall_zero_seen && stall_zero_pass + 1 > pass)
            pass = stall_zero_pass + 1;
          if (stall_bytes_seen && stall_bytes_decision + longint'(stall_bytes_tickets >= MERGE_LIMIT) > pass)
            pass = stall_bytes_decision + longint'(stall_bytes_tickets >= MERGE_LIMIT);
          if (pass + 1 > t)
            break;
          stall_zero_seen = 1;
          stall_zero_pass = pass;
        end
        stall_head++;
      end
    endfunction

    // Cycle t stalls when the credits returned before it are all spent by the
    // lines up to t+5 and the head ticket is complete
    function bit stall_at(longint t);
      longint free;
      stall_advance(t);
      if (stall_head >= tail || !tickets[stall_head].recorded || t < tickets[stall_head].complete_cycle)
        return 0;
      free = longint'(CREDITS) + credit_sum[t - 1 - origin] - valid_sum[t + 5 - origin];
      return free <= 0;
    endfunction

    // Called after the lines of cycle now are taken: every decision up to
    // now-6 is then known
    function void stall_step(longint now);
      while (started && stall_evaluated < now - longint'(DECISION_DELAY)) begin
        stall_evaluated++;
        stall_sum.push_back(stall_sum[$] + longint'(stall_at(stall_evaluated)));
      end
    endfunction

    // At a core reset's entry in cycle e: every ticket is gone, and the count
    // holds only cycles after e
    function void stall_core_reset(longint e);
      while (started && stall_evaluated < e) begin
        stall_evaluated++;
        stall_sum.push_back(stall_sum[$]);
      end
      stall_base_low = e;
      stall_base_high = e;
    endfunction

    // A clearing write performed somewhere in cycles first to last loses the
    // stall cycles before the one it is performed in
    function void stall_cleared(longint first, longint last);
      stall_base_low = first - 1;
      stall_base_high = last - 1;
    endfunction

    function longint stall_total(longint cycle);
      if (cycle > stall_evaluated) begin
        fail($sformatf("bench: stall count of cycle %0d asked before it is known", cycle));
        return stall_sum[$];
      end
      return cycle <= origin ? 0 : stall_sum[cycle - origin];
    endfunction

    // Whether each of the last cycles evaluated was a stall cycle
    function bit stall_run(int cycles);
      return stall_evaluated - longint'(cycles) > origin
             && stall_sum[$] - stall_total(stall_evaluated - longint'(cycles)) == longint'(cycles);
    endfunction

    // Whether the count stood still over the last cycles evaluated
    function bit stall_still(int cycles);
      return stall_evaluated - longint'(cycles) > origin
             && stall_sum[$] == stall_total(stall_evaluated - longint'(cycles));
    endfunction

    // The values a read performed in cycles first to last may return
    function void stall_bounds(longint first, longint last, output longint unsigned low,
                               output longint unsigned high);
      longint from;
      longint to;
      from = stall_total(first - longint'(STALL_VISIBLE)) - stall_total(stall_base_high);
      to = stall_total(last - longint'(STALL_VISIBLE)) - stall_total(stall_base_low);
      low = from < 0 ? 0 : from >= longint'(COUNT_MAX) ? COUNT_MAX : longint'(from);
      high = to < 0 ? 0 : to >= longint'(COUNT_MAX) ? COUNT_MAX : longint'(to);
    endfunction
  endclass

  // RECORDS
  typedef struct {
    logic [7:0]    ticket;
    logic [31:0]   mask;
    logic [31:0]   parity;
    logic [23:0]   wave;
    logic [1023:0] data;
  } record_t;

  // Random lane data with even parity, a chosen number of lanes at random
  // positions and parity errors on the lanes in bad_lanes
  class record_maker;
    static function record_t make(logic [7:0] ticket, int lanes, logic [31:0] bad_lanes, logic [23:0] wave);
      record_t entry;
      int order [$];
      for (int i = 0; i < 32; i++)
        order.push_back(i);
      order.shuffle();
      entry.ticket = ticket;
      entry.wave = wave;
      entry.mask = '0;
      for (int i = 0; i < lanes && i < 32; i++)
        entry.mask[order[i]] = 1'b1;
      for (int i = 0; i < 32; i++) begin
        entry.data[32*i +: 32] = $urandom;
        entry.parity[i] = (^entry.data[32*i +: 32]) ^ bad_lanes[i];
      end
      return entry;
    endfunction
  endclass

endpackage
