package pelmo_model_pkg;

  localparam int SLOTS = 4096;
  localparam int MAKERS = 64;
  localparam int BUCKETS = 16;
  localparam int NO_TICK = -1000;
  localparam int NO_JOIN = -1;
  localparam int BANK_ENTRY_CYCLES = 3;

  typedef struct {
    bit valid;
    int maker;
    int bid_price;
    int bid_quoted;
    int bid_remaining;
    int ask_price;
    int ask_quoted;
    int ask_remaining;
    bit stamp_valid;
    int stamp;
  } slot_state_t;

  typedef struct {
    int slot;
    int bid_price;
    int bid_size;
    int ask_price;
    int ask_size;
  } entry_t;

  typedef struct {
    bit [63:0] data;
    int cycle;
    int tick;
    int excess_base;
  } request_t;

  // message outcomes, by identifier
  localparam int OUTCOME_PENDING = 0;
  localparam int OUTCOME_COMMITTED = 1;
  localparam int OUTCOME_APPLIED = 2;
  localparam int OUTCOME_REJECTED = 3;

  class pelmo_message;
    bit is_config;
    int maker;
    int count;
    bit [31:0] id;
    entry_t entries[$];
    bit enable;
    int contracts_limit;
    int percentage_limit;
    int series_limit;
    int reason;
    int cycle;
  endclass

  // reciprocal of a quoted size from its seven leading bits
  function automatic int recip(int size);
    int lead;
    int mantissa;
    lead = 0;
    for (int i = 9; i >= 0; i--) begin
      if (((size >> i) & 1) != 0) begin
        lead = i;
        break;
      end
    end
    if (lead <= 6) begin
      mantissa = size << (6 - lead);
    end else begin
      mantissa = size >> (lead - 6);
    end
    return ((1 << 21) / mantissa) >> lead;
  endfunction

  function automatic int percentage_increment(int quantity, int quoted);
    return (quantity * recip(quoted)) >> 4;
  endfunction

  function automatic bit [127:0] update_record(int maker, bit [31:0] id, entry_t entry);
    bit [127:0] record;
    record = '0;
    record[2:0] = 3'd1;
    record[13:8] = maker[5:0];
    record[27:16] = entry.slot[11:0];
    record[63:32] = id;
    record[79:64] = entry.bid_price[15:0];
    record[89:80] = entry.bid_size[9:0];
    record[111:96] = entry.ask_price[15:0];
    record[121:112] = entry.ask_size[9:0];
    return record;
  endfunction

  function automatic bit [127:0] short_record(int kind, int reason, int maker, int slot, bit [31:0] id);
    bit [127:0] record;
    record = '0;
    record[2:0] = kind[2:0];
    record[7:4] = reason[3:0];
    record[13:8] = maker[5:0];
    record[27:16] = slot[11:0];
    record[63:32] = id;
    return record;
  endfunction

  function automatic string record_text(bit [127:0] record);
    return $sformatf("kind %0d reason %0d maker %0d slot %0d id %0d bid %0d/%0d ask %0d/%0d",
                     record[2:0], record[7:4], record[13:8], record[27:16], record[63:32],
                     record[79:64], record[89:80], record[111:96], record[121:112]);
  endfunction

  function automatic string request_text(bit [63:0] data);
    return $sformatf("tag %0d maker %0d slot %0d side %0d price %0d quantity %0d",
                     data[15:0], data[21:16], data[33:22], data[34], data[50:35], data[60:51]);
  endfunction

  function automatic string grant_text(bit [31:0] data);
    return $sformatf("tag %0d status %0d trip %0d quantity %0d top %0d",
                     data[15:0], data[18:16], data[19], data[29:20], data[31:30]);
  endfunction

  function automatic string trip_text(bit [63:0] data);
    return $sformatf("maker %0d cause %03b tag %0d tick %0d other %h",
                     data[5:0], data[10:8], data[31:16], data[40:32],
                     data & ~64'h0000_01ff_ffff_073f);
  endfunction

  class pelmo_model;

    int num_banks;

    // block state
    slot_state_t slots[SLOTS];
    bit enabled[MAKERS];
    bit tripped[MAKERS];
    int contracts_limit[MAKERS];
    int percentage_limit[MAKERS];
    int series_limit[MAKERS];
    int bucket_tick[MAKERS][BUCKETS];
    longint bucket_contracts[MAKERS][BUCKETS];
    longint bucket_percentage[MAKERS][BUCKETS];
    int bucket_series[MAKERS][BUCKETS];
    int tick_count;

    // quote stream parser
    bit in_packet;
    bit discarding;
    bit [255:0] header;
    int beats_expected;
    int beats_seen;
    int packet_reason;
    int packet_cycle;
    int packet_rejected;
    entry_t packet_entries[$];

    // expectations
    request_t requests[$];
    pelmo_message stream_queue[$];
    pelmo_message rejects[$];
    int pending_delete[int];
    bit [63:0] trip_events[$];
    bit [127:0] commit_records[$];
    bit commit_active;
    int outcome[bit [31:0]];
    int closed_cycle[bit [31:0]];
    int resolved_cycle[bit [31:0]];
    int reject_reason[bit [31:0]];

    // cycle of the current call, and of the latest maker to join a sweep walk
    int now;
    int last_join;
    int join_cycle[MAKERS];
    int trip_cycle;
    int quotes_resolved;

    // results and counts
    string errors[$];
    int last_latency;
    int last_wait;
    int last_status;
    bit last_trip;
    bit [2:0] trip_cause[MAKERS];
    int grants;
    int granted;
    int trips;
    int entries_committed;
    int commit_excess_total;
    int commit_excess;
    int deletes_seen[MAKERS];
    int delete_beats;
    int delete_pairs;
    int last_delete_slot;
    bit delete_order_check;
    int order_row;
    int order_bank;
    int records_seen;
    int updates_seen;

    function new(int banks = 16);
      num_banks = banks;
      reset();
    endfunction

    function void fail(string text);
      errors.push_back(text);
    endfunction

    // every slot, counter, limit and expectation cleared, as after reset
    function void reset();
      for (int s = 0; s < SLOTS; s++) begin
        slots[s] = '{default: 0};
      end
      for (int m = 0; m < MAKERS; m++) begin
        enabled[m] = 0;
        tripped[m] = 0;
        contracts_limit[m] = 0;
        percentage_limit[m] = 0;
        series_limit[m] = 0;
        clear_window(m);
        join_cycle[m] = NO_JOIN;
      end
      tick_count = 0;
      in_packet = 0;
      discarding = 0;
      packet_entries.delete();
      requests.delete();
      stream_queue.delete();
      rejects.delete();
      pending_delete.delete();
      trip_events.delete();
      commit_records.delete();
      commit_active = 0;
      commit_excess_total = 0;
      commit_excess = 0;
      delete_order_check = 0;
    endfunction

    // deletes that egress holds together leave lowest-numbered bank first
    function void judge_delete_order(bit on);
      delete_order_check = on;
      order_row = -1;
      order_bank = -1;
    endfunction

    function void clear_window(int maker);
      for (int b = 0; b < BUCKETS; b++) begin
        bucket_tick[maker][b] = NO_TICK;
        bucket_contracts[maker][b] = 0;
        bucket_percentage[maker][b] = 0;
        bucket_series[maker][b] = 0;
      end
    endfunction

    function bit slot_exists(int slot);
      return (slot & 15) < num_banks;
    endfunction

    function bit drained();
      return requests.size() == 0 && stream_queue.size() == 0 && rejects.size() == 0 &&
             pending_delete.size() == 0 && trip_events.size() == 0 && !commit_active;
    endfunction

    function string outstanding_text();
      string text;
      text = $sformatf("%0d requests, %0d messages, %0d rejects, %0d deletes, %0d trip events, commit %0d",
                       requests.size(), stream_queue.size(), rejects.size(),
                       pending_delete.size(), trip_events.size(), commit_active);
      if (requests.size() != 0) text = {text, "; first request ", request_text(requests[0].data)};
      if (stream_queue.size() != 0) begin
        text = {text, $sformatf("; first message id %0d maker %0d config %0d", stream_queue[0].id,
                                stream_queue[0].maker, stream_queue[0].is_config)};
      end
      if (pending_delete.size() != 0) begin
        int slot;
        void'(pending_delete.first(slot));
        text = {text, $sformatf("; first delete slot %0d maker %0d", slot, pending_delete[slot])};
      end
      return text;
    endfunction

    function void finish();
      if (in_packet) fail("quote stream ends inside a packet");
      if (requests.size() != 0) begin
        fail($sformatf("%0d accepted requests were never granted, first %s accepted in cycle %0d",
                       requests.size(), request_text(requests[0].data), requests[0].cycle));
      end
      if (stream_queue.size() != 0) begin
        fail($sformatf("%0d messages never reached the book stream, first id %0d maker %0d",
                       stream_queue.size(), stream_queue[0].id, stream_queue[0].maker));
      end
      if (rejects.size() != 0) begin
        fail($sformatf("%0d reject records never came, first id %0d reason %0d",
                       rejects.size(), rejects[0].id, rejects[0].reason));
      end
      if (pending_delete.size() != 0) begin
        int slot;
        void'(pending_delete.first(slot));
        fail($sformatf("%0d delete records never came, first slot %0d maker %0d",
                       pending_delete.size(), slot, pending_delete[slot]));
      end
      if (trip_events.size() != 0) begin
        fail($sformatf("%0d trip events never came, first %s", trip_events.size(),
                       trip_text(trip_events[0])));
      end
      if (commit_active) fail("mass quote packet left open on the book stream");
    endfunction

    // quote stream

    function void quote_beat(bit [255:0] data, bit last, int cycle);
      if (discarding) begin
        if (last) begin
          discarding = 0;
          close_packet();
        end
        return;
      end
      if (!in_packet) begin
        start_packet(data, last, cycle);
        return;
      end
      for (int lane = 0; lane < 2; lane++) begin
        int index;
        bit [127:0] bits;
        index = 2 * beats_seen + lane;
        bits = lane == 0 ? data[127:0] : data[255:128];
        if (index < header[23:16]) begin
          entry_t entry;
          entry.slot = bits[11:0];
          entry.bid_price = bits[31:16];
          entry.bid_size = bits[41:32];
          entry.ask_price = bits[63:48];
          entry.ask_size = bits[73:64];
          packet_entries.push_back(entry);
          if (bits[15:12] != 0 || bits[47:42] != 0 || bits[127:74] != 0) note_reason(3);
          if (!slot_exists(entry.slot)) note_reason(4);
        end else if (bits != 0) begin
          note_reason(3);
        end
      end
      beats_seen++;
      if (beats_seen < beats_expected) begin
        if (last) begin
          note_reason(2);
          close_packet();
        end
      end else if (last) begin
        close_packet();
      end else begin
        note_reason(2);
        discarding = 1;
      end
    endfunction

    // reasons are noted as found and the lowest code wins, which is the list's order
    function void note_reason(int reason);
      if (packet_reason == 0 || reason < packet_reason) packet_reason = reason;
    endfunction

    function void start_packet(bit [255:0] data, bit last, int cycle);
      int kind;
      int count;
      header = data;
      packet_reason = 0;
      packet_rejected = 0;
      packet_cycle = cycle;
      packet_entries.delete();
      beats_seen = 0;
      kind = data[7:0];
      count = data[23:16];
      if (data[15:14] != 0) note_reason(3);
      if (kind == 1) begin
        if (data[255:56] != 0) note_reason(3);
        if (count < 1 || count > 64) begin
          note_reason(2);
          beats_expected = 0;
        end else begin
          beats_expected = (count + 1) / 2;
        end
      end else if (kind == 2) begin
        if (count != 0) note_reason(2);
        if (data[63:57] != 0 || data[95:84] != 0 || data[127:116] != 0 || data[255:137] != 0) begin
          note_reason(3);
        end
        beats_expected = 0;
      end else begin
        note_reason(1);
        beats_expected = 0;
      end
      if (last) begin
        if (beats_expected > 0) note_reason(2);
        close_packet();
      end else if (beats_expected == 0) begin
        // header-only packet without tlast, or a length that is unknown
        if (kind == 1 || kind == 2) note_reason(2);
        in_packet = 1;
        discarding = 1;
      end else begin
        in_packet = 1;
      end
    endfunction

    function void close_packet();
      pelmo_message message;
      in_packet = 0;
      message = new();
      message.is_config = header[7:0] == 2;
      message.maker = header[13:8];
      message.count = header[23:16];
      message.id = header[55:24];
      message.entries = packet_entries;
      message.enable = header[56];
      message.contracts_limit = header[83:64];
      message.percentage_limit = header[115:96];
      message.series_limit = header[136:128];
      message.reason = packet_reason;
      message.cycle = packet_cycle;
      outcome[message.id] = OUTCOME_PENDING;
      closed_cycle[message.id] = now;
      if (packet_rejected != 0) begin
        outcome[message.id] = OUTCOME_REJECTED;
        if (packet_rejected != packet_reason) begin
          fail($sformatf("packet id %0d rejected with reason %0d before its end, reason %0d at its end",
                         message.id, packet_rejected, packet_reason));
        end
      end else if (packet_reason != 0) begin
        rejects.push_back(message);
      end else begin
        stream_queue.push_back(message);
      end
    endfunction

    // execution requests and grants

    function void request(bit [63:0] data, int cycle);
      request_t entry;
      entry.data = data;
      entry.cycle = cycle;
      entry.tick = tick_count;
      entry.excess_base = commit_excess_total - (commit_active ? commit_excess : 0);
      requests.push_back(entry);
    endfunction

    // a tick applies to requests accepted after its cycle, so call it after request()
    function void tick();
      tick_count++;
    endfunction

    function int bucket_of(int maker, int tick_number);
      int index;
      index = tick_number % BUCKETS;
      if (bucket_tick[maker][index] != tick_number) begin
        bucket_tick[maker][index] = tick_number;
        bucket_contracts[maker][index] = 0;
        bucket_percentage[maker][index] = 0;
        bucket_series[maker][index] = 0;
      end
      return index;
    endfunction

    function void window_totals(int maker, int tick_number, output longint contracts,
                                output longint percentage, output int series);
      contracts = 0;
      percentage = 0;
      series = 0;
      for (int b = 0; b < BUCKETS; b++) begin
        if (bucket_tick[maker][b] <= tick_number && bucket_tick[maker][b] > tick_number - BUCKETS) begin
          contracts += bucket_contracts[maker][b];
          percentage += bucket_percentage[maker][b];
          series += bucket_series[maker][b];
        end
      end
    endfunction

    function bit [31:0] execute(request_t entry);
      bit [63:0] data;
      int tag;
      int maker;
      int slot;
      int side;
      int price;
      int quantity;
      int status;
      int side_price;
      int quoted;
      int remaining;
      bit [2:0] cause;
      bit [31:0] result;
      data = entry.data;
      tag = data[15:0];
      maker = data[21:16];
      slot = data[33:22];
      side = data[34];
      price = data[50:35];
      quantity = data[60:51];
      cause = 0;
      side_price = side ? slots[slot].ask_price : slots[slot].bid_price;
      quoted = side ? slots[slot].ask_quoted : slots[slot].bid_quoted;
      remaining = side ? slots[slot].ask_remaining : slots[slot].bid_remaining;
      if (!enabled[maker] || tripped[maker]) begin
        status = 1;
      end else if (!slot_exists(slot) || !slots[slot].valid || slots[slot].maker != maker || quoted == 0) begin
        status = 2;
      end else if (price != side_price) begin
        status = 3;
      end else if (quantity == 0 || quantity > remaining) begin
        status = 4;
      end else begin
        status = 0;
      end
      if (status == 0) begin
        int current;
        longint contracts;
        longint percentage;
        int series;
        if (side) slots[slot].ask_remaining -= quantity;
        else slots[slot].bid_remaining -= quantity;
        current = bucket_of(maker, entry.tick);
        if (slots[slot].stamp_valid && entry.tick - slots[slot].stamp < BUCKETS) begin
          if (slots[slot].stamp != entry.tick) begin
            int old;
            old = slots[slot].stamp % BUCKETS;
            if (bucket_tick[maker][old] == slots[slot].stamp) bucket_series[maker][old]--;
            bucket_series[maker][current]++;
          end
        end else begin
          bucket_series[maker][current]++;
        end
        slots[slot].stamp_valid = 1;
        slots[slot].stamp = entry.tick;
        bucket_contracts[maker][current] += quantity;
        bucket_percentage[maker][current] += percentage_increment(quantity, quoted);
        window_totals(maker, entry.tick, contracts, percentage, series);
        cause = {series > series_limit[maker], percentage > percentage_limit[maker], contracts > contracts_limit[maker]};
        if (cause != 0) begin
          bit [63:0] event_data;
          trips++;
          tripped[maker] = 1;
          trip_cause[maker] = cause;
          event_data = '0;
          event_data[5:0] = maker[5:0];
          event_data[10:8] = cause;
          event_data[31:16] = tag[15:0];
          event_data[40:32] = entry.tick[8:0];
          trip_events.push_back(event_data);
          trip_cycle = now;
          sweep(maker);
        end
      end
      result = '0;
      result[15:0] = tag[15:0];
      result[18:16] = status[2:0];
      result[19] = cause != 0;
      result[29:20] = status == 0 ? quantity[9:0] : 10'd0;
      return result;
    endfunction

    function void grant(bit [31:0] data, int cycle);
      request_t entry;
      bit [31:0] expected;
      if (requests.size() == 0) begin
        fail($sformatf("grant with no accepted request outstanding: %s", grant_text(data)));
        return;
      end
      entry = requests.pop_front();
      expected = execute(entry);
      grants++;
      last_latency = cycle - entry.cycle;
      last_wait = last_latency - (commit_excess_total - entry.excess_base);
      last_status = expected[18:16];
      last_trip = expected[19];
      if (expected[18:16] == 0) granted++;
      if (data !== expected) begin
        fail($sformatf("grant for request (%s) accepted in cycle %0d: expected %s, seen %s",
                       request_text(entry.data), entry.cycle, grant_text(expected), grant_text(data)));
      end
    endfunction

    // trips and sweeps

    function void sweep(int maker);
      last_join = now;
      join_cycle[maker] = now;
      for (int s = 0; s < SLOTS; s++) begin
        if (slots[s].valid && slots[s].maker == maker) pending_delete[s] = maker;
      end
    endfunction

    function void trip_event(bit [63:0] data);
      if (trip_events.size() == 0) begin
        fail($sformatf("trip event with none expected: %s", trip_text(data)));
        return;
      end
      if (data !== trip_events[0]) begin
        fail($sformatf("trip event: expected %s, seen %s", trip_text(trip_events[0]), trip_text(data)));
      end
      void'(trip_events.pop_front());
    endfunction

    // book-update stream, one beat at its first presentation

    function void book_beat(bit [255:0] data, bit last);
      bit [127:0] first;
      bit [127:0] second;
      first = data[127:0];
      second = data[255:128];
      if (!commit_active && first[2:0] == 1) begin
        start_commit(first[63:32]);
      end
      if (commit_active) begin
        bit [127:0] expected;
        if (commit_records.size() == 0) begin
          fail("mass quote packet has no records left");
          commit_active = 0;
          return;
        end
        expected = commit_records.pop_front();
        if (first !== expected) begin
          fail($sformatf("update record: expected %s, seen %s", record_text(expected), record_text(first)));
        end
        expected = '0;
        if (commit_records.size() != 0) expected = commit_records.pop_front();
        if (second !== expected) begin
          fail($sformatf("update record 1: expected %s, seen %s", record_text(expected), record_text(second)));
        end
        updates_seen += second[2:0] == 1 ? 2 : 1;
        if (last != (commit_records.size() == 0)) begin
          fail($sformatf("book_tlast %0d with %0d records of the message left", last, commit_records.size()));
        end
        if (commit_records.size() == 0) commit_active = 0;
        return;
      end
      if (!last) fail($sformatf("book_tlast low on a beat outside a mass quote: %s", record_text(first)));
      if (first[2:0] == 0) fail("record 0 of a beat is empty");
      if (first[2:0] == 2) begin
        delete_beats++;
        if (second[2:0] == 2) delete_pairs++;
      end
      single_record(first);
      if (second[2:0] == 0) begin
        if (second != 0) fail($sformatf("empty record 1 carries data: %s", record_text(second)));
      end else if (second[2:0] == 1) begin
        fail($sformatf("update record beside another kind: %s", record_text(second)));
      end else begin
        single_record(second);
      end
    endfunction

    function int find_message(bit [31:0] id);
      foreach (stream_queue[i]) begin
        if (stream_queue[i].id == id) return i;
      end
      return -1;
    endfunction

    // messages that pass reasons 1 to 4 are resolved in stream order, drops included
    function void check_stream_order(int index, string what);
      if (index > 0) begin
        fail($sformatf("%s id %0d resolved ahead of %s id %0d of maker %0d, earlier in the stream",
                       what, stream_queue[index].id, stream_queue[0].is_config ? "configuration" : "mass quote",
                       stream_queue[0].id, stream_queue[0].maker));
      end
    endfunction

    function void start_commit(bit [31:0] id);
      int index;
      pelmo_message message;
      index = find_message(id);
      if (index < 0) begin
        fail($sformatf("update records for id %0d, which is no pending mass quote", id));
        return;
      end
      message = stream_queue[index];
      if (message.is_config) begin
        fail($sformatf("update records for configuration id %0d", id));
        return;
      end
      check_stream_order(index, "mass quote");
      if (!enabled[message.maker]) begin
        fail($sformatf("mass quote id %0d committed while maker %0d is not enabled", id, message.maker));
      end else if (tripped[message.maker]) begin
        fail($sformatf("mass quote id %0d committed after maker %0d tripped", id, message.maker));
      end
      stream_queue.delete(index);
      outcome[id] = OUTCOME_COMMITTED;
      resolved_cycle[id] = now;
      quotes_resolved++;
      commit_records.delete();
      foreach (message.entries[i]) begin
        apply_entry(message.maker, message.entries[i]);
        commit_records.push_back(update_record(message.maker, id, message.entries[i]));
      end
      entries_committed += message.entries.size();
      commit_excess = bank_excess(message.entries);
      commit_excess_total += commit_excess;
      commit_active = 1;
    endfunction

    // A commit sends two entries a cycle, and one bank takes an entry every
    // BANK_ENTRY_CYCLES. The cycles by which a message's busiest bank outlasts
    // that pace lengthen the wait of requests behind it.
    function int bank_excess(entry_t entries[$]);
      int count[16];
      int busiest;
      int excess;
      busiest = 0;
      foreach (count[b]) count[b] = 0;
      foreach (entries[i]) begin
        count[entries[i].slot & 15]++;
        if (count[entries[i].slot & 15] > busiest) busiest = count[entries[i].slot & 15];
      end
      excess = BANK_ENTRY_CYCLES * busiest - (entries.size() + 1) / 2;
      return excess > 0 ? excess : 0;
    endfunction

    function void apply_entry(int maker, entry_t entry);
      int slot;
      slot = entry.slot;
      // a delete not seen by now belongs to a row that the sweep had not reached
      if (pending_delete.exists(slot)) pending_delete.delete(slot);
      if (entry.bid_size == 0 && entry.ask_size == 0) begin
        slots[slot] = '{default: 0};
        return;
      end
      if (!(slots[slot].valid && slots[slot].maker == maker)) begin
        slots[slot].stamp_valid = 0;
        slots[slot].stamp = 0;
      end
      slots[slot].valid = 1;
      slots[slot].maker = maker;
      slots[slot].bid_price = entry.bid_price;
      slots[slot].bid_quoted = entry.bid_size;
      slots[slot].bid_remaining = entry.bid_size;
      slots[slot].ask_price = entry.ask_price;
      slots[slot].ask_quoted = entry.ask_size;
      slots[slot].ask_remaining = entry.ask_size;
    endfunction

    function void single_record(bit [127:0] record);
      int kind;
      bit [31:0] id;
      kind = record[2:0];
      id = record[63:32];
      records_seen++;
      case (kind)
        2: delete_record(record);
        3: reject_record(record);
        4: config_record(record);
        default: fail($sformatf("record of unexpected kind: %s", record_text(record)));
      endcase
    endfunction

    function void delete_record(bit [127:0] record);
      int slot;
      int maker;
      slot = record[27:16];
      maker = record[13:8];
      if (record !== short_record(2, 0, maker, slot, 0)) begin
        fail($sformatf("delete record with stray bits: %s", record_text(record)));
      end
      if (!pending_delete.exists(slot) || pending_delete[slot] != maker) begin
        fail($sformatf("unexpected delete of slot %0d maker %0d (%s)", slot, maker,
                       pending_delete.exists(slot) ? $sformatf("maker %0d expected", pending_delete[slot]) :
                       "no sweep covers it, or a later commit was seen"));
        return;
      end
      pending_delete.delete(slot);
      deletes_seen[maker]++;
      if (delete_order_check) begin
        if (slot / 16 == order_row && slot % 16 <= order_bank) begin
          fail($sformatf("delete of row %0d bank %0d after bank %0d of the same row", slot / 16, slot % 16, order_bank));
        end
        order_row = slot / 16;
        order_bank = slot % 16;
      end
      last_delete_slot = slot;
      if (slots[slot].valid && slots[slot].maker == maker) slots[slot] = '{default: 0};
    endfunction

    function void reject_record(bit [127:0] record);
      bit [31:0] id;
      int index;
      pelmo_message message;
      id = record[63:32];
      foreach (rejects[i]) begin
        if (rejects[i].id == id) begin
          bit [127:0] expected;
          expected = short_record(3, rejects[i].reason, rejects[i].maker, 0, id);
          if (record !== expected) begin
            fail($sformatf("reject: expected %s, seen %s", record_text(expected), record_text(record)));
          end
          outcome[id] = OUTCOME_REJECTED;
          reject_reason[id] = record[7:4];
          rejects.delete(i);
          return;
        end
      end
      index = find_message(id);
      // type and framing faults of the header may be reported before the packet ends
      if (index < 0 && in_packet && packet_rejected == 0 && header[55:24] == id && packet_reason != 0 &&
          packet_reason <= 2) begin
        if (record !== short_record(3, packet_reason, header[13:8], 0, id)) begin
          fail($sformatf("reject: expected %s, seen %s", record_text(short_record(3, packet_reason, header[13:8], 0, id)),
                         record_text(record)));
        end
        packet_rejected = packet_reason;
        reject_reason[id] = packet_reason;
        return;
      end
      if (index < 0) begin
        fail($sformatf("reject for no pending message: %s", record_text(record)));
        return;
      end
      // reasons 5 and 6 follow the maker's state at the message's turn
      message = stream_queue[index];
      check_stream_order(index, "rejected mass quote");
      if (message.is_config) begin
        fail($sformatf("valid configuration rejected: %s", record_text(record)));
      end else if (record[7:4] == 5) begin
        if (enabled[message.maker]) begin
          fail($sformatf("rejected with reason 5, but maker %0d is enabled at the message's turn: %s",
                         message.maker, record_text(record)));
        end
      end else if (record[7:4] == 6) begin
        if (!enabled[message.maker] || !tripped[message.maker]) begin
          fail($sformatf("rejected with reason 6, but maker %0d is %s at the message's turn: %s", message.maker,
                         enabled[message.maker] ? "not tripped" : "not enabled", record_text(record)));
        end
      end else begin
        fail($sformatf("valid mass quote rejected: %s", record_text(record)));
      end
      if (record !== short_record(3, record[7:4], message.maker, 0, id)) begin
        fail($sformatf("reject record with stray bits: %s", record_text(record)));
      end
      outcome[id] = OUTCOME_REJECTED;
      resolved_cycle[id] = now;
      quotes_resolved++;
      reject_reason[id] = record[7:4];
      stream_queue.delete(index);
    endfunction

    function void config_record(bit [127:0] record);
      bit [31:0] id;
      int index;
      int maker;
      pelmo_message message;
      id = record[63:32];
      index = find_message(id);
      if (index < 0 || !stream_queue[index].is_config) begin
        fail($sformatf("configuration record for no pending configuration: %s", record_text(record)));
        return;
      end
      message = stream_queue[index];
      maker = message.maker;
      if (record !== short_record(4, 0, maker, 0, id)) begin
        fail($sformatf("configuration record: expected %s, seen %s",
                       record_text(short_record(4, 0, maker, 0, id)), record_text(record)));
      end
      check_stream_order(index, "configuration");
      stream_queue.delete(index);
      outcome[id] = OUTCOME_APPLIED;
      resolved_cycle[id] = now;
      contracts_limit[maker] = message.contracts_limit;
      percentage_limit[maker] = message.percentage_limit;
      series_limit[maker] = message.series_limit;
      if (message.enable) begin
        if (!enabled[maker] || tripped[maker]) begin
          // enabling waits for the walk, so every delete of the maker is ahead of this record
          if (pending_deletes_of(maker) != 0) begin
            fail($sformatf("maker %0d enabled with %0d of its delete records still to come", maker,
                           pending_deletes_of(maker)));
          end
          foreach (pending_delete[s]) begin
            if (pending_delete[s] == maker && slots[s].valid && slots[s].maker == maker) slots[s] = '{default: 0};
          end
          clear_window(maker);
          tripped[maker] = 0;
          enabled[maker] = 1;
        end
      end else if (enabled[maker] && !tripped[maker]) begin
        enabled[maker] = 0;
        sweep(maker);
      end
    endfunction

    // An enabling at the head of the stream is applied once no walk covers its maker. A
    // walk covers a maker for 256 rows after it joins, at walk_cycles or more, so the
    // application cannot start earlier than that.
    function bit enabling_applied(int walk_cycles);
      pelmo_message message;
      if (stream_queue.size() == 0) return 0;
      message = stream_queue[0];
      if (!message.is_config || !message.enable) return 0;
      if (enabled[message.maker] && !tripped[message.maker]) return 0;
      return join_cycle[message.maker] == NO_JOIN || now >= join_cycle[message.maker] + walk_cycles;
    endfunction

    // queries for stimulus

    function int pending_deletes_of(int maker);
      int count;
      count = 0;
      foreach (pending_delete[s]) begin
        if (pending_delete[s] == maker) count++;
      end
      return count;
    endfunction

    function int message_outcome(bit [31:0] id);
      if (!outcome.exists(id)) return -1;
      return outcome[id];
    endfunction

  endclass

endpackage
