// packets pushed beat by beat, each with the reason that it must be rejected with
task automatic reject_case(bit [255:0] beats[$], bit lasts[$], int reason, string what);
  int id;
  id = beats[0][55:24];
  foreach (beats[i]) push_beat(beats[i], lasts[i]);
  wait_idle();
  expect_outcome(id, OUTCOME_REJECTED, reason, what);
endtask

function automatic bit [255:0] lane_beat(entry_t low, entry_t high, bit upper);
  bit [255:0] beat;
  beat = '0;
  beat[127:0] = entry_lane(low);
  if (upper) beat[255:128] = entry_lane(high);
  return beat;
endfunction

// Each packet carries one reserved bit. They are sent back to back and checked at the end.
task automatic reserved_sweep(entry_t one);
  bit [255:0] header;
  bit [255:0] beat;
  bit [31:0] ids[$];
  string names[$];
  for (int b = 14; b < 256; b++) begin
    if (b < 16 || b >= 56) begin
      header = quote_header(1, 1, next_id);
      header[b] = 1;
      ids.push_back(next_id++);
      names.push_back($sformatf("mass quote header bit %0d", b));
      push_beat(header, 0);
      push_beat(lane_beat(one, one, 0), 1);
    end
  end
  for (int b = 14; b < 256; b++) begin
    if (b < 16 || (b >= 57 && b < 64) || (b >= 84 && b < 96) || (b >= 116 && b < 128) || b >= 137) begin
      header = config_header(1, 1, FULL_LIMIT, FULL_LIMIT, 511, next_id);
      header[b] = 1;
      ids.push_back(next_id++);
      names.push_back($sformatf("configuration bit %0d", b));
      push_beat(header, 1);
    end
  end
  for (int lane = 0; lane < 2; lane++) begin
    for (int b = 12; b < 128; b++) begin
      if (b < 16 || (b >= 42 && b < 48) || b >= 74) begin
        header = quote_header(1, 2, next_id);
        beat = lane_beat(one, one, 1);
        beat[128 * lane + b] = 1;
        ids.push_back(next_id++);
        names.push_back($sformatf("entry lane %0d bit %0d", lane, b));
        push_beat(header, 0);
        push_beat(beat, 1);
      end
    end
  end
  for (int b = 0; b < 128; b++) begin
    header = quote_header(1, 3, next_id);
    beat = lane_beat(one, one, 0);
    beat[128 + b] = 1;
    ids.push_back(next_id++);
    names.push_back($sformatf("unused upper lane bit %0d", b));
    push_beat(header, 0);
    push_beat(lane_beat(one, one, 1), 0);
    push_beat(beat, 1);
  end
  wait_idle();
  foreach (ids[i]) expect_outcome(ids[i], OUTCOME_REJECTED, 3, names[i]);
endtask

// Maker 40 quotes five slots in every bank: one side absent in four of them (the ask in
// rows 20 and 23, the bid in rows 21 and 24), so that an entry with each absent side
// passes through both places of each bank's commit queue, and sizes of a single bit in row
// 22, each bit on each side in some bank. A request on an absent side is refused as stale.
// Each present side of 1023 is executed whole and then once more, which must be refused
// for its quantity, so a remaining size read with any bit lost or added is seen. Each
// single-bit side is executed for 1 and then for the rest, so a quoted size written back
// wrong after the first execution is seen.
task automatic side_sizes();
  entry_t first[$];
  entry_t second[$];
  enable_maker(40, FULL_LIMIT, FULL_LIMIT, 511);
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    first.push_back(make_entry(slot_of(20, bank), 900, 1023, 901, 0));
    first.push_back(make_entry(slot_of(21, bank), 902, 0, 903, 1023));
    first.push_back(make_entry(slot_of(22, bank), 904, 1 << (bank % 10), 905, 1 << ((bank + 5) % 10)));
    second.push_back(make_entry(slot_of(23, bank), 906, 1023, 907, 0));
    second.push_back(make_entry(slot_of(24, bank), 908, 0, 909, 1023));
  end
  wait_idle();
  quote(40, first);
  quote(40, second);
  wait_idle();
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    for (int row = 20; row <= 24; row++) begin
      int slot;
      slot = slot_of(row, bank);
      for (int side = 0; side < 2; side++) begin
        int price;
        int size;
        price = side ? model.slots[slot].ask_price : model.slots[slot].bid_price;
        size = side ? model.slots[slot].ask_quoted : model.slots[slot].bid_quoted;
        if (size == 0) begin
          send_request(40, slot, side, price, 1);
        end else if (row == 22) begin
          send_request(40, slot, side, price, 1);
          if (size > 1) send_request(40, slot, side, price, size - 1);
          send_request(40, slot, side, price, 1);
        end else begin
          send_request(40, slot, side, price, size);
          send_request(40, slot, side, price, 1);
        end
      end
    end
  end
  wait_idle();
endtask

// Every maker is enabled and quotes one slot (row 40 + maker / 16, bank maker % 16). Maker
// 0 is disabled, and the walk must delete its slot and no other; each other slot is then
// executed once. All other makers are then disabled back to back, and one walk must delete
// the slot of every one of them, and maker 40's slots as well.
task automatic join_per_maker();
  entry_t list[$];
  int id;
  for (int maker = 0; maker < 64; maker++) enable_maker(maker, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int maker = 0; maker < 64; maker++) begin
    list = {make_entry(slot_of(40 + maker / 16, maker % 16), 1000 + maker, 10, 1100 + maker, 10)};
    quote(maker, list);
  end
  wait_idle();
  send_config(0, 0, FULL_LIMIT, FULL_LIMIT, 511, id);
  wait_idle();
  for (int maker = 1; maker < 64; maker++) send_request(maker, slot_of(40 + maker / 16, maker % 16), 0, 1000 + maker, 1);
  wait_idle();
  for (int maker = 1; maker < 64; maker++) send_config(maker, 0, FULL_LIMIT, FULL_LIMIT, 511, id);
  wait_idle();
endtask

task automatic run_validation();
  bit [255:0] header;
  bit [255:0] beat;
  entry_t one;
  entry_t list[$];
  int id;
  one = make_entry(slot_of(9, 3), 700, 30, 701, 30);
  enable_maker(1, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(3, 0, FULL_LIMIT, 511);
  wait_idle();
  list = {make_entry(slot_of(8, 3), 700, 30, 701, 30)};
  quote(3, list);
  wait_idle();
  send_request(3, slot_of(8, 3), 0, 700, 1);
  wait_idle();
  expect_tripped(3, 1, "setup");

  // unknown type
  header = quote_header(1, 1, next_id++);
  header[7:0] = 0;
  reject_case({header}, {1'b1}, 1, "type 0");
  header = quote_header(1, 1, next_id++);
  header[7:0] = 3;
  reject_case({header, lane_beat(one, one, 1), lane_beat(one, one, 1)}, {1'b0, 1'b0, 1'b1}, 1, "type 3");
  header = quote_header(1, 1, next_id++);
  header[7:0] = 255;
  header[15] = 1;
  reject_case({header, lane_beat(one, one, 0)}, {1'b0, 1'b1}, 1, "type 255 with a reserved bit");

  // framing
  header = quote_header(1, 0, next_id++);
  reject_case({header}, {1'b1}, 2, "entry count 0");
  header = quote_header(1, 65, next_id++);
  begin
    bit [255:0] beats[$];
    bit lasts[$];
    beats.push_back(header);
    lasts.push_back(0);
    for (int i = 0; i < 33; i++) begin
      beats.push_back(lane_beat(one, one, 1));
      lasts.push_back(i == 32);
    end
    reject_case(beats, lasts, 2, "entry count 65");
  end
  header = config_header(1, 1, FULL_LIMIT, FULL_LIMIT, 511, next_id++);
  header[23:16] = 1;
  reject_case({header}, {1'b1}, 2, "configuration with an entry count");
  header = quote_header(1, 4, next_id++);
  reject_case({header}, {1'b1}, 2, "tlast on the header of a mass quote");
  header = quote_header(1, 4, next_id++);
  reject_case({header, lane_beat(one, one, 1)}, {1'b0, 1'b1}, 2, "tlast early");
  header = quote_header(1, 2, next_id++);
  reject_case({header, lane_beat(one, one, 1), lane_beat(one, one, 1), header}, {1'b0, 1'b0, 1'b0, 1'b1}, 2,
              "tlast missing");
  header = config_header(1, 1, FULL_LIMIT, FULL_LIMIT, 511, next_id++);
  reject_case({header, header}, {1'b0, 1'b1}, 2, "configuration without tlast");
  header = quote_header(1, 2, next_id++);
  header[7:0] = 7;
  reject_case({header, lane_beat(one, one, 1)}, {1'b0, 1'b1}, 1, "unknown type before framing");

  // reserved bits
  header = quote_header(1, 1, next_id++);
  header[14] = 1;
  reject_case({header, lane_beat(one, one, 0)}, {1'b0, 1'b1}, 3, "header bit 14");
  header = quote_header(1, 1, next_id++);
  header[100] = 1;
  reject_case({header, lane_beat(one, one, 0)}, {1'b0, 1'b1}, 3, "mass quote header bit 100");
  for (int i = 0; i < 4; i++) begin
    int bit_index;
    bit_index = i == 0 ? 60 : i == 1 ? 90 : i == 2 ? 120 : 200;
    header = config_header(1, 1, FULL_LIMIT, FULL_LIMIT, 511, next_id++);
    header[bit_index] = 1;
    reject_case({header}, {1'b1}, 3, $sformatf("configuration bit %0d", bit_index));
  end
  for (int i = 0; i < 4; i++) begin
    int bit_index;
    bit_index = i == 0 ? 13 : i == 1 ? 45 : i == 2 ? 100 : 128 + 13;
    header = quote_header(1, 2, next_id++);
    beat = lane_beat(one, one, 1);
    beat[bit_index] = 1;
    reject_case({header, beat}, {1'b0, 1'b1}, 3, $sformatf("entry beat bit %0d", bit_index));
  end
  header = quote_header(1, 3, next_id++);
  beat = lane_beat(one, one, 0);
  beat[128 + 20] = 1;
  reject_case({header, lane_beat(one, one, 1), beat}, {1'b0, 1'b0, 1'b1}, 3, "upper lane of an odd count");
  header = quote_header(2, 1, next_id++);
  header[15] = 1;
  reject_case({header, lane_beat(one, one, 0)}, {1'b0, 1'b1}, 3, "reserved bit from a disabled maker");

  // maker state
  header = quote_header(2, 1, next_id++);
  reject_case({header, lane_beat(one, one, 0)}, {1'b0, 1'b1}, 5, "maker not enabled");
  header = quote_header(3, 1, next_id++);
  reject_case({header, lane_beat(one, one, 0)}, {1'b0, 1'b1}, 6, "maker tripped");

  // every type one bit away from a mass quote or a configuration
  for (int i = 0; i < 8; i++) begin
    for (int base = 1; base <= 2; base++) begin
      int kind;
      kind = base ^ (1 << i);
      if (kind != 1 && kind != 2) begin
        header = quote_header(1, 1, next_id++);
        header[7:0] = kind;
        reject_case({header, lane_beat(one, one, 0)}, {1'b0, 1'b1}, 1, $sformatf("type %0d", kind));
      end
    end
  end

  // every reserved bit alone, in the headers and in both entry lanes
  reserved_sweep(one);

  // the stream is back in step
  list = {one, make_entry(slot_of(9, 4), 800, 0, 801, 40), make_entry(slot_of(9, 5), 900, 0, 901, 0),
          make_entry(slot_of(9, 6), 0, 5, 0, 5)};
  send_quote(1, list, id);
  wait_idle();
  expect_outcome(id, OUTCOME_COMMITTED, 0, "valid mass quote after the rejects");

  // request refusals
  send_request(2, slot_of(9, 3), 0, 700, 1);
  send_request(1, slot_of(10, 3), 0, 700, 1);
  send_request(1, slot_of(8, 3), 0, 700, 1);
  send_request(1, slot_of(9, 4), 0, 800, 1);
  send_request(1, slot_of(9, 5), 0, 900, 1);
  send_request(1, slot_of(9, 3), 0, 701, 1);
  send_request(1, slot_of(9, 3), 0, 700, 0);
  send_request(1, slot_of(9, 3), 0, 700, 31);
  send_request(1, slot_of(9, 6), 1, 0, 5);
  begin
    bit [63:0] data;
    data = request_data(1, slot_of(9, 3), 0, 700, 30);
    data[63:61] = 3'b111;
    request_queue.push_back(data);
  end
  send_request(1, slot_of(9, 3), 0, 700, 1);
  send_request(1, slot_of(9, 4), 1, 801, 40);
  wait_idle();
  if (model.granted != 3 + 1) fail($sformatf("%0d grants where 3 were planned after the setup", model.granted - 1));
  side_sizes();
  join_per_maker();
endtask

task automatic run_slot_range();
  bit [255:0] header;
  entry_t list[$];
  int id;
  enable_maker(1, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int bank = NUM_BANKS; bank < 16; bank++) begin
    // slot 3100 is row 193 of bank 12
    list = {make_entry(slot_of(5, 0), 10, 10, 11, 10), make_entry(bank == 12 ? 3100 : slot_of(200, bank), 10, 10, 11, 10)};
    send_quote(1, list, id);
    wait_idle();
    expect_outcome(id, NUM_BANKS < 16 ? OUTCOME_REJECTED : OUTCOME_COMMITTED, 4, "slot beyond the banks");
    header = quote_header(1, 1, next_id++);
    header[15] = 1;
    list = {make_entry(slot_of(1, bank), 10, 10, 11, 10)};
    reject_case({header, lane_beat(list[0], list[0], 0)}, {1'b0, 1'b1}, 3, "reserved bit before the slot range");
  end
  list = {};
  for (int bank = 0; bank < NUM_BANKS; bank++) list.push_back(make_entry(slot_of(255, bank), 20, 10, 21, 10));
  send_quote(1, list, id);
  wait_idle();
  expect_outcome(id, OUTCOME_COMMITTED, 0, "every bank that exists");
  for (int bank = 0; bank < 16; bank++) begin
    send_request(1, slot_of(255, bank), 0, 20, 1);
    send_request(1, slot_of(193, bank), 0, 10, 1);
  end
  wait_idle();
  if (model.granted != NUM_BANKS) fail($sformatf("%0d grants, expected %0d", model.granted, NUM_BANKS));
endtask
