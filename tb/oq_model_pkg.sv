// Achinsk-OQ reference model

package oq_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // block sizes
  localparam int LANES = 4;
  localparam int CLASSES = 8;
  localparam int POINTERS = 2048;
  localparam int SKID_DEPTH = 4;
  localparam int SLOTS = 64;
  localparam int QUANTUM_RESET = 256;
  localparam int QUANTUM_MIN = 64;
  localparam int DEFICIT_MAX = (1 << 17) - 1;
  localparam logic [7:0] NODE_ID = 8'h10;

  // bench limits
  localparam int MAX_CELLS = 16384;
  localparam int MAX_EPOCHS = 16;
  localparam int VISIBLE_AFTER = 10;
  localparam int HISTORY = 1 << 17;

  // register offsets
  localparam logic [7:0] REG_QUANTUM = 8'h00;
  localparam logic [7:0] REG_CLASS_ENABLE = 8'h08;
  localparam logic [7:0] REG_ERROR_INJECT = 8'h09;
  localparam logic [7:0] REG_ENQUEUED = 8'h10;
  localparam logic [7:0] REG_DEQUEUED = 8'h18;
  localparam logic [7:0] REG_LANE_BEATS = 8'h20;
  localparam logic [7:0] REG_ECC_SINGLE = 8'h24;
  localparam logic [7:0] REG_ECC_DOUBLE = 8'h25;
  localparam logic [7:0] REG_DROPPED_CELLS = 8'h26;
  localparam logic [7:0] REG_DROPPED_RELEASES = 8'h27;
  localparam logic [7:0] REG_STATUS = 8'h28;
  localparam logic [7:0] REG_QUEUE_LENGTH = 8'h30;
  localparam logic [7:0] REG_FREE_COUNT = 8'h38;
  localparam logic [7:0] REG_FREE_MIN = 8'h39;

  // ERROR_INJECT fields
  localparam int INJECT_DOUBLE = 12;
  localparam int INJECT_TARGET_FREE = 13;
  localparam int INJECT_ARM = 16;
  localparam logic [31:0] INJECT_READ_MASK = 32'h0001_3FFF;

  // STATUS flags
  localparam int FLAG_DOUBLE = 0;
  localparam int FLAG_SINGLE = 1;

  // ring packet kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_WRITE_ACK = 2'd3;

  // cell tag in bits [31:0] of every beat
  localparam logic [3:0] TAG_MARK = 4'hC;

  typedef enum bit [3:0] {
    CELL_UNUSED,
    CELL_OPEN,
    CELL_SENT,
    CELL_QUEUED,
    CELL_DONE,
    CELL_LOST,
    CELL_ABANDONED,
    CELL_FLUSHED
  } cell_state_t;

  typedef enum bit [1:0] {
    DROP_NONE,
    DROP_FABRIC_RESET,
    DROP_BUFFER_RESET,
    DROP_STOPPED_CLASS
  } drop_reason_t;

  // cells, by lane and serial number
  cell_state_t  cell_state [LANES][MAX_CELLS];
  logic [15:0]  cell_header [LANES][MAX_CELLS];
  drop_reason_t cell_drop [LANES][MAX_CELLS];
  int           cell_epoch [LANES][MAX_CELLS];
  longint       cell_sent_cycle [LANES][MAX_CELLS];
  longint       cell_written_cycle [LANES][MAX_CELLS];
  int           cell_pointer [LANES][MAX_CELLS];
  int           next_sequence [LANES];
  int           next_expected [LANES];

  // class queues hold cell numbers (lane * MAX_CELLS + serial)
  int           class_queue [CLASSES][$];
  int           class_backlog [CLASSES];

  // pointer ownership
  bit           pointer_held [POINTERS];
  int           pointer_cell [POINTERS];
  bit           pointer_used [POINTERS];
  int           held_count;
  int           reused_count;
  int           next_new_pointer;
  int           free_lost_min;
  int           free_lost_max;
  int           cells_unwritten;

  // bounds of FREE_COUNT in each buffer cycle, and the cycles between which the watermark restarted
  int           free_high [HISTORY];
  int           free_low [HISTORY];
  bit           free_in_reset [HISTORY];
  longint       watermark_from_early;
  longint       watermark_from_late;

  // settings in force in the buffer domain
  int           quantum [CLASSES];
  logic [7:0]   class_enable;
  logic [31:0]  error_inject;
  logic [7:0]   stopped_classes;

  // STATUS flags: the buffer cycles in which each event that sets a flag and its last clear can lie
  longint       flag_event_early [2][$];
  longint       flag_event_late [2][$];
  longint       flag_clear_early [2];
  longint       flag_clear_late [2];

  // expected counters
  longint       enqueued [CLASSES];
  longint       dequeued [CLASSES];
  longint       lane_beats [LANES];
  int           ecc_single;
  int           ecc_double;
  int           dropped_releases;
  int           dropped_stopped;
  int           epoch_count;
  int           epoch_lost [MAX_EPOCHS];
  int           lost_in_buffer_reset;
  int           lost_total;
  int           cells_written;
  int           cells_delivered;

  // lane credits held by the sender
  int           credits [LANES];

  // deficit round robin
  bit           drr_tracking;
  bit           drr_first;
  logic [7:0]   drr_classes;
  int           drr_deficit [CLASSES];
  int           drr_pointer;
  int           last_granted;
  int           drr_checked;
  string        drr_end_reason;

  // cell numbering
  function automatic int cell_number(int lane, int serial);
    return lane * MAX_CELLS + serial;
  endfunction

  function automatic int cell_lane(int number);
    return number / MAX_CELLS;
  endfunction

  function automatic int cell_sequence(int number);
    return number % MAX_CELLS;
  endfunction

  // header fields
  function automatic int header_class(logic [15:0] header);
    return int'(header[2:0]);
  endfunction

  function automatic int header_bytes(logic [15:0] header);
    return int'(header[8:3]) + 1;
  endfunction

  function automatic logic [15:0] make_header(int class_id, int bytes, bit sop, bit eop, logic [4:0] upper);
    logic [5:0] length;
    length = 6'(bytes - 1);
    return {upper, eop, sop, length, 3'(class_id)};
  endfunction

  // beat contents
  function automatic logic [31:0] tag_word(int lane, int serial, bit beat);
    return {TAG_MARK, 2'(lane), beat, 25'(serial)};
  endfunction

  function automatic logic [31:0] mix_word(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] beat_data(int lane, int serial, bit beat);
    logic [255:0] data;
    logic [31:0] tag;
    tag = tag_word(lane, serial, beat);
    data[31:0] = tag;
    for (int word = 1; word < 8; word++)
      data[32 * word +: 32] = mix_word(tag ^ (32'h9E3779B9 * word));
    return data;
  endfunction

  function automatic logic [511:0] cell_data(int lane, int serial);
    return {beat_data(lane, serial, 1'b1), beat_data(lane, serial, 1'b0)};
  endfunction

  function automatic bit class_active(int class_id);
    return class_enable[class_id] && !stopped_classes[class_id];
  endfunction

  function automatic bit cell_in_flight(cell_state_t state);
    return state == CELL_OPEN || state == CELL_SENT || state == CELL_QUEUED;
  endfunction

  function automatic void set_state(int lane, int serial, cell_state_t state);
    int class_id;
    class_id = header_class(cell_header[lane][serial]);
    if (cell_in_flight(cell_state[lane][serial]) && !cell_in_flight(state))
      class_backlog[class_id]--;
    cell_state[lane][serial] = state;
  endfunction

  // clear everything at the start of a run
  function automatic void model_init();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int serial = 0; serial < MAX_CELLS; serial++) begin
        cell_state[lane][serial] = CELL_UNUSED;
        cell_header[lane][serial] = '0;
        cell_drop[lane][serial] = DROP_NONE;
        cell_epoch[lane][serial] = 0;
        cell_sent_cycle[lane][serial] = 0;
        cell_written_cycle[lane][serial] = 0;
        cell_pointer[lane][serial] = -1;
      end
      next_sequence[lane] = 0;
      next_expected[lane] = 0;
      lane_beats[lane] = 0;
      credits[lane] = 0;
    end
    for (int class_id = 0; class_id < CLASSES; class_id++) begin
      class_queue[class_id].delete();
      class_backlog[class_id] = 0;
    end
    for (int pointer = 0; pointer < POINTERS; pointer++)
      pointer_used[pointer] = 0;
    reused_count = 0;
    for (int epoch = 0; epoch < MAX_EPOCHS; epoch++)
      epoch_lost[epoch] = 0;
    epoch_count = 0;
    lost_total = 0;
    cells_written = 0;
    cells_delivered = 0;
    drr_checked = 0;
    drr_end_reason = "";
    drr_first = 0;
    drr_classes = '0;
    cells_unwritten = 0;
    for (int index = 0; index < HISTORY; index++) begin
      free_high[index] = POINTERS;
      free_low[index] = POINTERS;
      free_in_reset[index] = 1;
    end
    watermark_from_early = 0;
    watermark_from_late = 0;
    flags_reset(0);
    buffer_domain_clear();
  endfunction

  // buffer reset: queues, pointers, settings and counters of the buffer domain
  function automatic void buffer_domain_clear();
    for (int class_id = 0; class_id < CLASSES; class_id++) begin
      while (class_queue[class_id].size() > 0) begin
        int number;
        number = class_queue[class_id].pop_front();
        set_state(cell_lane(number), cell_sequence(number), CELL_FLUSHED);
      end
      quantum[class_id] = QUANTUM_RESET;
      enqueued[class_id] = 0;
      dequeued[class_id] = 0;
      drr_deficit[class_id] = 0;
    end
    for (int pointer = 0; pointer < POINTERS; pointer++) begin
      pointer_held[pointer] = 0;
      pointer_cell[pointer] = -1;
    end
    held_count = 0;
    next_new_pointer = 0;
    last_granted = 0;
    free_lost_min = 0;
    free_lost_max = 0;
    class_enable = 8'hFF;
    error_inject = '0;
    stopped_classes = '0;
    ecc_single = 0;
    ecc_double = 0;
    dropped_releases = 0;
    dropped_stopped = 0;
    lost_in_buffer_reset = 0;
    for (int epoch = 0; epoch < MAX_EPOCHS; epoch++)
      epoch_lost[epoch] = 0;
    drr_tracking = 0;
    drr_pointer = 0;
  endfunction

  // fabric reset: the sender gives up an open cell and its credits
  function automatic void fabric_domain_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_beats[lane] = 0;
      credits[lane] = 0;
    end
  endfunction

  // cells that a front-path reset may drop: every cell begun so far and not yet written
  function automatic int mark_droppable(drop_reason_t reason);
    int marked;
    int epoch;
    marked = 0;
    epoch = epoch_count;
    if (reason == DROP_FABRIC_RESET && epoch_count < MAX_EPOCHS - 1)
      epoch_count++;
    for (int lane = 0; lane < LANES; lane++)
      for (int serial = next_expected[lane]; serial < next_sequence[lane]; serial++)
        if (cell_state[lane][serial] == CELL_OPEN || cell_state[lane][serial] == CELL_SENT) begin
          cell_drop[lane][serial] = reason;
          cell_epoch[lane][serial] = epoch;
          marked++;
        end
    return marked;
  endfunction

  // sender side
  function automatic int cell_begin(int lane, logic [15:0] header);
    int serial;
    serial = next_sequence[lane];
    next_sequence[lane]++;
    cell_header[lane][serial] = header;
    cell_state[lane][serial] = CELL_OPEN;
    cell_drop[lane][serial] = DROP_NONE;
    class_backlog[header_class(header)]++;
    return serial;
  endfunction

  function automatic void cell_complete(int lane, int serial, longint cycle);
    cell_state[lane][serial] = CELL_SENT;
    cells_unwritten++;
    cell_sent_cycle[lane][serial] = cycle;
  endfunction

  function automatic void cell_abandon(int lane, int serial);
    set_state(lane, serial, CELL_ABANDONED);
  endfunction

  // a skipped cell may only be one that a reset or a stopped class allows to drop
  function automatic string resolve_lost(int lane, int serial);
    drop_reason_t reason;
    int class_id;
    reason = cell_drop[lane][serial];
    class_id = header_class(cell_header[lane][serial]);
    if (cell_state[lane][serial] == CELL_ABANDONED)
      return "";
    if (cell_state[lane][serial] != CELL_SENT && cell_state[lane][serial] != CELL_OPEN)
      return $sformatf("lane %0d cell %0d skipped in state %s", lane, serial, cell_state[lane][serial].name());
    if (reason == DROP_NONE && stopped_classes[class_id])
      reason = DROP_STOPPED_CLASS;
    if (cell_state[lane][serial] == CELL_SENT)
      cells_unwritten--;
    set_state(lane, serial, CELL_LOST);
    cell_drop[lane][serial] = reason;
    lost_total++;
    case (reason)
      DROP_FABRIC_RESET: epoch_lost[cell_epoch[lane][serial]]++;
      DROP_BUFFER_RESET: lost_in_buffer_reset++;
      DROP_STOPPED_CLASS: dropped_stopped++;
      default: return $sformatf("lane %0d cell %0d (class %0d) lost without a reset or a stopped class",
                                lane, serial, class_id);
    endcase
    return "";
  endfunction

  // packet memory write; flush is set inside a buffer reset, where the queues are lost
  function automatic string pm_write(logic [10:0] address, logic [511:0] data, longint cycle, bit flush,
                                     output int number);
    logic [31:0] tag;
    int lane;
    int serial;
    int class_id;
    string message;
    number = -1;
    tag = data[31:0];
    if (tag[31:28] !== TAG_MARK || tag[25] !== 1'b0)
      return $sformatf("packet memory write at pointer %0d carries no first-beat tag (%h)", address, tag);
    lane = int'(tag[27:26]);
    serial = int'(tag[24:0]);
    if (serial >= next_sequence[lane])
      return $sformatf("packet memory write at pointer %0d of lane %0d cell %0d, which was never sent",
                       address, lane, serial);
    if (data !== cell_data(lane, serial))
      return $sformatf("packet memory data of lane %0d cell %0d at pointer %0d differs from the beats sent",
                       lane, serial, address);
    case (cell_state[lane][serial])
      CELL_SENT: ;
      CELL_QUEUED, CELL_DONE, CELL_FLUSHED:
        return $sformatf("lane %0d cell %0d written twice (again at pointer %0d)", lane, serial, address);
      CELL_LOST:
        return $sformatf("stale cell: lane %0d cell %0d written at pointer %0d after a later cell of its lane",
                         lane, serial, address);
      default:
        return $sformatf("lane %0d cell %0d written in state %s", lane, serial,
                         cell_state[lane][serial].name());
    endcase
    cells_unwritten--;
    message = "";
    for (int skipped = next_expected[lane]; skipped < serial; skipped++) begin
      string lost;
      lost = resolve_lost(lane, skipped);
      if (lost != "" && message == "")
        message = {lost, $sformatf(" (lane %0d cell %0d written first)", lane, serial)};
    end
    next_expected[lane] = serial + 1;
    number = cell_number(lane, serial);
    cell_pointer[lane][serial] = int'(address);
    cell_written_cycle[lane][serial] = cycle;
    class_id = header_class(cell_header[lane][serial]);
    cells_written++;
    if (pointer_held[address] && message == "")
      message = $sformatf("pointer %0d written for lane %0d cell %0d while held by lane %0d cell %0d",
                          address, lane, serial, cell_lane(pointer_cell[address]),
                          cell_sequence(pointer_cell[address]));
    if (!flush && next_new_pointer < POINTERS) begin
      if (int'(address) != next_new_pointer && message == "")
        message = $sformatf("lane %0d cell %0d written at pointer %0d, expected never-used pointer %0d",
                            lane, serial, address, next_new_pointer);
      next_new_pointer++;
    end
    if (!pointer_held[address])
      held_count++;
    pointer_held[address] = 1;
    pointer_cell[address] = number;
    if (pointer_used[address])
      reused_count++;
    pointer_used[address] = 1;
    if (flush) begin
      set_state(lane, serial, CELL_FLUSHED);
    end else begin
      if (stopped_classes[class_id] && message == "")
        message = $sformatf("lane %0d cell %0d of stopped class %0d was written", lane, serial, class_id);
      cell_state[lane][serial] = CELL_QUEUED;
      class_queue[class_id].push_back(number);
      enqueued[class_id]++;
    end
    return message;
  endfunction

  // descriptor accepted by the egress MAC
  function automatic string dq_accept(logic [10:0] pointer, logic [15:0] header, longint cycle,
                                      output int number);
    int class_id;
    int lane;
    int serial;
    number = -1;
    class_id = header_class(header);
    if (class_queue[class_id].size() == 0)
      return $sformatf("descriptor pointer %0d header %h for class %0d, which has no queued cell",
                       pointer, header, class_id);
    number = class_queue[class_id].pop_front();
    lane = cell_lane(number);
    serial = cell_sequence(number);
    set_state(lane, serial, CELL_DONE);
    dequeued[class_id]++;
    last_granted = class_id;
    cells_delivered++;
    if (cell_pointer[lane][serial] != int'(pointer) || cell_header[lane][serial] != header)
      return $sformatf("class %0d descriptor is pointer %0d header %h, expected lane %0d cell %0d at pointer %0d header %h",
                       class_id, pointer, header, lane, serial, cell_pointer[lane][serial],
                       cell_header[lane][serial]);
    if (!pointer_held[pointer] || pointer_cell[pointer] != number)
      return $sformatf("descriptor pointer %0d is not held by its cell", pointer);
    if (cycle <= cell_written_cycle[lane][serial] + 1)
      return $sformatf("descriptor of lane %0d cell %0d accepted %0d cycles after its write",
                       lane, serial, cycle - cell_written_cycle[lane][serial]);
    if (stopped_classes[class_id])
      return $sformatf("descriptor of stopped class %0d", class_id);
    return "";
  endfunction

  function automatic string release_pointer(int pointer);
    if (!pointer_held[pointer])
      return $sformatf("bench released pointer %0d that it does not hold", pointer);
    pointer_held[pointer] = 0;
    pointer_cell[pointer] = -1;
    held_count--;
    return "";
  endfunction

  // stuck cells of a stopped class keep their pointers
  function automatic int stuck_count();
    int total;
    total = 0;
    for (int class_id = 0; class_id < CLASSES; class_id++)
      if (stopped_classes[class_id])
        total += class_queue[class_id].size();
    return total;
  endfunction

  function automatic int queued_count();
    int total;
    total = 0;
    for (int class_id = 0; class_id < CLASSES; class_id++)
      total += class_queue[class_id].size();
    return total;
  endfunction

  // a class holds a cell that the scheduler must already see
  function automatic bit class_visible(int class_id, longint cycle);
    int number;
    if (class_queue[class_id].size() == 0)
      return 0;
    number = class_queue[class_id][0];
    return cell_written_cycle[cell_lane(number)][cell_sequence(number)] + longint'(VISIBLE_AFTER) <= cycle;
  endfunction

  function automatic bit any_active_visible(longint cycle);
    for (int class_id = 0; class_id < CLASSES; class_id++)
      if (class_active(class_id) && class_visible(class_id, cycle))
        return 1;
    return 0;
  endfunction

  // oldest cell waiting for the drain, long enough to be in the front buffer
  function automatic bit drain_backlog(longint cycle, int age);
    for (int lane = 0; lane < LANES; lane++)
      for (int serial = next_expected[lane]; serial < next_sequence[lane] && serial < next_expected[lane] + 8;
           serial++)
        if (cell_state[lane][serial] == CELL_SENT && cell_drop[lane][serial] == DROP_NONE &&
            !stopped_classes[header_class(cell_header[lane][serial])] &&
            cell_sent_cycle[lane][serial] + longint'(age) <= cycle)
          return 1;
    return 0;
  endfunction

  // cells sent and neither written nor allowed to drop
  function automatic int undelivered_required();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int serial = next_expected[lane]; serial < next_sequence[lane]; serial++)
        if ((cell_state[lane][serial] == CELL_SENT || cell_state[lane][serial] == CELL_OPEN) &&
            cell_drop[lane][serial] == DROP_NONE && !stopped_classes[header_class(cell_header[lane][serial])])
          total++;
    return total;
  endfunction

  // after the block is quiet, what may have been dropped is taken as dropped
  function automatic string resolve_remaining();
    string message;
    message = "";
    for (int lane = 0; lane < LANES; lane++) begin
      for (int serial = next_expected[lane]; serial < next_sequence[lane]; serial++) begin
        string lost;
        if (cell_state[lane][serial] == CELL_OPEN)
          continue;
        lost = resolve_lost(lane, serial);
        if (lost != "" && message == "")
          message = lost;
        if (cell_state[lane][serial] == CELL_LOST || cell_state[lane][serial] == CELL_ABANDONED)
          next_expected[lane] = serial + 1;
      end
    end
    return message;
  endfunction

  // DROPPED_CELLS: stopped-class drops exactly, front-path drops within what the block could see
  function automatic int dropped_cells_max();
    int total;
    total = dropped_stopped;
    for (int epoch = 0; epoch < MAX_EPOCHS; epoch++)
      total += epoch_lost[epoch];
    return total;
  endfunction

  function automatic int dropped_cells_min(int slack);
    int total;
    total = dropped_stopped;
    for (int epoch = 0; epoch < MAX_EPOCHS; epoch++)
      if (epoch_lost[epoch] > slack)
        total += epoch_lost[epoch] - slack;
    return total;
  endfunction

  // settings as the buffer domain stores them
  function automatic logic [31:0] stored_setting(logic [7:0] offset, logic [31:0] value);
    if (offset < REG_CLASS_ENABLE)
      return (int'(value[15:0]) < QUANTUM_MIN) ? QUANTUM_MIN : {16'b0, value[15:0]};
    if (offset == REG_CLASS_ENABLE)
      return {24'b0, value[7:0]};
    if (offset == REG_ERROR_INJECT)
      return value & INJECT_READ_MASK;
    return 0;
  endfunction

  function automatic void setting_taken(logic [7:0] offset, logic [31:0] value);
    logic [31:0] stored;
    stored = stored_setting(offset, value);
    if (offset < REG_CLASS_ENABLE)
      quantum[offset[2:0]] = int'(stored);
    else if (offset == REG_CLASS_ENABLE)
      class_enable = stored[7:0];
    else if (offset == REG_ERROR_INJECT)
      error_inject = stored;
  endfunction

  // expected value of a register once the block is quiet, STATUS aside
  function automatic logic [31:0] expected_register(logic [7:0] offset);
    if (offset < REG_CLASS_ENABLE)
      return quantum[offset[2:0]];
    if (offset == REG_CLASS_ENABLE)
      return {24'b0, class_enable};
    if (offset == REG_ERROR_INJECT)
      return error_inject;
    if (offset >= REG_ENQUEUED && offset < REG_ENQUEUED + 8)
      return enqueued[offset[2:0]][31:0];
    if (offset >= REG_DEQUEUED && offset < REG_DEQUEUED + 8)
      return dequeued[offset[2:0]][31:0];
    if (offset >= REG_LANE_BEATS && offset < REG_LANE_BEATS + 4)
      return lane_beats[offset[1:0]][31:0];
    if (offset == REG_ECC_SINGLE)
      return ecc_single;
    if (offset == REG_ECC_DOUBLE)
      return ecc_double;
    if (offset == REG_DROPPED_RELEASES)
      return dropped_releases;
    if (offset >= REG_QUEUE_LENGTH && offset < REG_QUEUE_LENGTH + 8)
      return class_queue[offset[2:0]].size();
    if (offset == REG_FREE_COUNT)
      return POINTERS - held_count - free_lost_min;
    return 0;
  endfunction

  // FREE_COUNT of a buffer cycle, bounded from what the bench has seen by the end of it. A release
  // driven in the cycle is counted from the next one, and a cell that has left the lanes may
  // already hold a pointer in the drain's output register.
  function automatic void free_record(longint cycle, bit in_reset, bit released);
    int index;
    index = int'(cycle % HISTORY);
    free_high[index] = POINTERS - held_count - free_lost_min - int'(released);
    free_low[index] = POINTERS - held_count - free_lost_max - int'(released) - int'(cells_unwritten > 0);
    free_in_reset[index] = in_reset;
  endfunction

  // a buffer reset clears both flags in the cycle it ends
  function automatic void flags_reset(longint cycle);
    for (int flag = 0; flag < 2; flag++) begin
      flag_event_early[flag].delete();
      flag_event_late[flag].delete();
      flag_clear_early[flag] = cycle;
      flag_clear_late[flag] = cycle;
    end
  endfunction

  // an event that sets the flag came in one of the cycles from early to late
  function automatic void flag_event(int flag, longint early, longint late);
    flag_event_early[flag].push_back(early);
    flag_event_late[flag].push_back(late);
  endfunction

  // A clear is taken between its send and its acknowledge, and not before the last reset ended.
  // Events that surely came before the earliest take are gone.
  function automatic void flag_clear(int flag, longint sent, longint acknowledged, longint reset_end);
    flag_clear_early[flag] = sent > reset_end ? sent : reset_end;
    flag_clear_late[flag] = acknowledged > reset_end ? acknowledged : reset_end;
    for (int index = flag_event_late[flag].size() - 1; index >= 0; index--)
      if (flag_event_late[flag][index] < flag_clear_early[flag]) begin
        flag_event_early[flag].delete(index);
        flag_event_late[flag].delete(index);
      end
  endfunction

  // a STATUS write clears each flag whose data bit is 1
  function automatic void status_written(logic [31:0] value, longint sent, longint acknowledged,
                                         longint reset_end);
    for (int flag = 0; flag < 2; flag++)
      if (value[flag])
        flag_clear(flag, sent, acknowledged, reset_end);
  endfunction

  // A flag set in cycle t reads 1 from cycle t + 1, and an event in the cycle of the clear's take
  // keeps it set. For a read taken between sent and answered, returns 1 if an event surely came
  // at or after the latest take and before the read, 0 if none can lie between the earliest take
  // and the read, and -1 if either value is allowed.
  function automatic int flag_expected(int flag, longint sent, longint answered);
    bit either;
    either = 0;
    for (int index = 0; index < flag_event_early[flag].size(); index++) begin
      if (flag_event_early[flag][index] >= flag_clear_late[flag] && flag_event_late[flag][index] < sent)
        return 1;
      if (flag_event_late[flag][index] >= flag_clear_early[flag] && flag_event_early[flag][index] < answered)
        either = 1;
    end
    return either ? -1 : 0;
  endfunction

  // the watermark restarts in the cycle a buffer reset ends
  function automatic void watermark_reset(longint cycle);
    watermark_from_early = cycle;
    watermark_from_late = cycle;
  endfunction

  // a restart write is taken between its send and its acknowledge, and not before the last reset ended
  function automatic void watermark_restart(longint sent, longint acknowledged, longint reset_end);
    watermark_from_early = sent > reset_end ? sent : reset_end;
    watermark_from_late = acknowledged > reset_end ? acknowledged : reset_end;
  endfunction

  // A FREE_MIN read taken in cycle t returns the lowest FREE_COUNT from the restart to cycle t - 1,
  // and t lies between the read's send and its response. Returns 0 when the read met a buffer
  // reset, where its value is free.
  function automatic bit watermark_bounds(longint sent, longint answered, output int low, output int high,
                                          output string problem);
    low = POINTERS;
    high = POINTERS;
    problem = "";
    if (answered - watermark_from_early >= longint'(HISTORY)) begin
      problem = $sformatf("FREE_MIN window of %0d cycles is longer than the bench's history",
                          answered - watermark_from_early);
      return 0;
    end
    for (longint cycle = sent; cycle <= answered; cycle++)
      if (free_in_reset[int'(cycle % HISTORY)])
        return 0;
    for (longint cycle = watermark_from_early; cycle <= answered; cycle++)
      if (free_low[int'(cycle % HISTORY)] < low)
        low = free_low[int'(cycle % HISTORY)];
    for (longint cycle = watermark_from_late; cycle < sent; cycle++)
      if (free_high[int'(cycle % HISTORY)] < high)
        high = free_high[int'(cycle % HISTORY)];
    if (low < 0)
      low = 0;
    return 1;
  endfunction

  // FREE_COUNT moved in every cycle from first to last
  function automatic bit free_moving(longint first, longint last);
    for (longint cycle = first; cycle <= last; cycle++) begin
      int index;
      int next;
      index = int'(cycle % HISTORY);
      next = int'((cycle + 1) % HISTORY);
      if (free_low[index] != free_high[index] || free_low[next] != free_high[next] ||
          free_high[next] == free_high[index] || free_in_reset[index])
        return 0;
    end
    return 1;
  endfunction

  // deficit round robin: start from zero deficits with every class backlogged
  function automatic void drr_begin(logic [7:0] classes);
    for (int class_id = 0; class_id < CLASSES; class_id++)
      drr_deficit[class_id] = 0;
    drr_classes = classes;
    drr_pointer = last_granted;
    drr_tracking = 1;
    drr_first = 1;
    drr_checked = 0;
    drr_end_reason = "";
  endfunction

  function automatic void drr_end(string reason);
    if (drr_tracking)
      drr_end_reason = reason;
    drr_tracking = 0;
  endfunction

  function automatic bit drr_eligible(int class_id);
    int number;
    if (!class_active(class_id) || class_queue[class_id].size() == 0)
      return 0;
    number = class_queue[class_id][0];
    return drr_deficit[class_id] >= header_bytes(cell_header[cell_lane(number)][cell_sequence(number)]);
  endfunction

  function automatic int drr_pick();
    for (int step = 0; step < CLASSES; step++) begin
      int class_id;
      class_id = (drr_pointer + step) % CLASSES;
      if (drr_eligible(class_id))
        return class_id;
    end
    return -1;
  endfunction

  function automatic void drr_add_quanta();
    for (int class_id = 0; class_id < CLASSES; class_id++) begin
      if (class_queue[class_id].size() == 0)
        drr_deficit[class_id] = 0;
      else if (class_active(class_id)) begin
        drr_deficit[class_id] += quantum[class_id];
        if (drr_deficit[class_id] > DEFICIT_MAX)
          drr_deficit[class_id] = DEFICIT_MAX;
      end
    end
  endfunction

  // called before dq_accept pops the class queue
  function automatic string drr_check(int granted, longint cycle);
    int predicted;
    int number;
    if (!drr_tracking)
      return "";
    // the queue is in write order, so its second cell decides whether two cells are surely visible
    for (int class_id = 0; class_id < CLASSES; class_id++) begin
      bit deep;
      deep = 0;
      if (class_queue[class_id].size() >= 2) begin
        number = class_queue[class_id][1];
        deep = cell_written_cycle[cell_lane(number)][cell_sequence(number)] + longint'(4 * VISIBLE_AFTER) <= cycle;
      end
      if (drr_classes[class_id] && class_active(class_id) && !deep) begin
        drr_end($sformatf("class %0d ran short of cells after %0d grants", class_id, drr_checked));
        return "";
      end
      if (!drr_classes[class_id] && class_queue[class_id].size() != 0) begin
        drr_end($sformatf("class %0d outside the backlog got cells after %0d grants", class_id, drr_checked));
        return "";
      end
    end
    if (drr_first) begin
      drr_add_quanta();
      drr_first = 0;
    end
    predicted = drr_pick();
    if (predicted < 0) begin
      drr_add_quanta();
      predicted = drr_pick();
    end
    if (predicted != granted) begin
      drr_end("mismatch");
      return $sformatf("deficit round robin granted class %0d, expected class %0d after %0d checked grants",
                       granted, predicted, drr_checked);
    end
    number = class_queue[granted][0];
    drr_deficit[granted] -= header_bytes(cell_header[cell_lane(number)][cell_sequence(number)]);
    if (class_queue[granted].size() == 1)
      drr_deficit[granted] = 0;
    drr_pointer = granted;
    drr_checked++;
    return "";
  endfunction

endpackage
