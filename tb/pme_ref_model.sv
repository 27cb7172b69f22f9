// Occlusion-PME reference model of copy, merge and completion
package pme_ref_model_pkg;
  import pme_tb_pkg::*;

  // A host write accepted in cycle t is merged into the copy write when the
  // line's R beat is accepted in cycle t + VISIBILITY or later.
  localparam longint VISIBILITY = 1;
  localparam longint CONTENTION_WINDOW = 3;

  // We read "every write that hit the slot is in the destination" when the
  // release is offered as every write accepted RELEASE_REACH cycles or more
  // before that offer: one cycle to the hit at H1, one to the slot's count
  // and one to the registered completion.
  localparam longint RELEASE_REACH = 4;

  // tap ready may only fall for a full bank; below this many hits no lane can be full
  localparam int BANK_GUARD = 120;

  // Otherwise it falls for holes, at most three cycles in any six. A hole
  // follows a request that waited four cycles behind host hits; we allow it
  // up to 16 cycles after the last write to a page in flight.
  localparam int HOLES_PER_WINDOW = 3;
  localparam longint HOLE_WINDOW = 6;
  // src_rready may stay low this many cycles in a row while the write port is ready
  localparam int RREADY_LOW_LIMIT = 20;
  localparam longint HOLE_REACH = 16;

  localparam int LOG_SIZE = 4096;

  // writes to one source line since its copy read took the data
  class pme_line_history;
    longint base_cycle;
    line_t base;
    longint times[$];
    line_t values[$];
    strobe_t strobes[$];

    function new(longint base_cycle, line_t base);
      this.base_cycle = base_cycle;
      this.base = base;
    endfunction

    function void add(longint when, line_t data, strobe_t bytes);
      line_t last;
      last = values.size() > 0 ? values[$] : base;
      times.push_back(when);
      values.push_back(merge_bytes(last, data, bytes));
      strobes.push_back(bytes);
    endfunction

    function line_t value_at(longint when);
      line_t value;
      value = base;
      foreach (times[i])
        if (times[i] <= when)
          value = values[i];
      return value;
    endfunction

    // bytes of seen that the line held at some cycle from low to high
    function strobe_t matching(line_t seen, longint low, longint high);
      strobe_t match;
      if (low < base_cycle)
        low = base_cycle;
      match = equal_bytes(seen, value_at(low));
      foreach (times[i])
        if (times[i] > low && times[i] <= high)
          match |= equal_bytes(seen, values[i]);
      return match;
    endfunction

    function strobe_t written(longint low, longint high);
      strobe_t bytes;
      bytes = '0;
      foreach (times[i])
        if (times[i] > low && times[i] <= high)
          bytes |= strobes[i];
      return bytes;
    endfunction
  endclass

  class pme_descriptor;
    int index;
    page_t source;
    page_t destination;
    bit [15:0] tag;
    longint taken = -1;
    int lane = -1;
    int slot = -1;
    bit [63:0] read_issued;
    bit [63:0] read_returned;
    bit [63:0] copy_written;
    longint request_cycle[PAGE_LINES];
    longint capture_cycle[PAGE_LINES];
    longint return_cycle[PAGE_LINES];
    int merge_backs[PAGE_LINES];
    int lines_written;
    int writes_issued;
    int writes_answered;
    bit read_error;
    bit write_error;
    longint first_read = -1;
    longint fence_offered = -1;
    longint fence_taken = -1;
    longint release_offered = -1;
    longint release_taken = -1;
    longint last_host_write = -1;
    bit [31:0] fence_record;

    function string name();
      return $sformatf("tag %04h (page %09h to %09h)", tag, source, destination);
    endfunction

    function line_address_t source_line(int line);
      return {source, 6'(line)};
    endfunction

    function line_address_t destination_line(int line);
      return {destination, 6'(line)};
    endfunction

    function bit overlaps(pme_descriptor other);
      return source == other.source || source == other.destination ||
             destination == other.source || destination == other.destination;
    endfunction
  endclass

  class pme_ref_model;
    line_t memory[line_address_t];
    pme_line_history history[line_address_t];

    // pushed to the descriptor driver and not yet taken by the queue
    pme_descriptor planned[$];
    // taken by the queue, release not yet taken, in the order taken
    pme_descriptor active[$];
    int destination_use[page_t];
    int next_index = 0;
    bit tag_in_use[bit [15:0]];

    pme_descriptor slot_holder[int];
    longint slot_freed[int];

    // since the last core reset
    int unsigned releases = 0;
    int unsigned error_releases = 0;
    int unsigned host_hits = 0;
    longint last_hit = -1000;

    int unsigned lane_reads[4];
    int unsigned lane_copies[4];
    int unsigned host_writes = 0;
    int unsigned merged_in_copy = 0;
    int unsigned pages_checked = 0;
    int unsigned merge_back_count = 0;
    int unsigned fenced_writes = 0;
    int unsigned late_writes = 0;

    longint window_start = -1;
    longint window_end = -1;
    int unsigned window_reads = 0;
    int unsigned window_copies = 0;

    // copy writes of each lane in blocks of a window, and the longest wait between them
    localparam longint RATE_BLOCK = 100;
    longint gap_start = -1;
    longint gap_end = -1;
    longint last_copy[4];
    longint longest_gap[4];
    int unsigned block_copies[4][$];

    // R beats and copy writes of each lane, kept while keep_times is set
    bit keep_times = 0;
    longint read_times[4][$];
    longint copy_times[4][$];

    longint log_cycle[LOG_SIZE];
    pme_descriptor log_owner[LOG_SIZE];

    function new();
      foreach (log_cycle[i])
        log_cycle[i] = -1;
      foreach (lane_reads[i]) begin
        lane_reads[i] = 0;
        lane_copies[i] = 0;
      end
    endfunction

    function line_t read_memory(line_address_t address);
      if (memory.exists(address))
        return memory[address];
      return initial_line(address);
    endfunction

    // descriptors

    function pme_descriptor plan(page_t source, page_t destination);
      pme_descriptor descriptor;
      descriptor = new();
      descriptor.index = next_index;
      next_index++;
      descriptor.source = source;
      descriptor.destination = destination;
      do
        descriptor.tag = 16'($urandom());
      while (tag_in_use.exists(descriptor.tag));
      tag_in_use[descriptor.tag] = 1;
      planned.push_back(descriptor);
      if (destination_use.exists(destination))
        destination_use[destination]++;
      else
        destination_use[destination] = 1;
      return descriptor;
    endfunction

    function void taken(pme_descriptor descriptor);
      if (planned.size() > 0 && planned[0] == descriptor)
        void'(planned.pop_front());
      else
        foreach (planned[i])
          if (planned[i] == descriptor) begin
            planned.delete(i);
            break;
          end
      descriptor.taken = cycle;
      active.push_back(descriptor);
    endfunction

    function pme_descriptor owner(page_t page);
      foreach (active[i])
        if (active[i].source == page || active[i].destination == page)
          return active[i];
      return null;
    endfunction

    function bit copying(page_t page);
      pme_descriptor descriptor;
      descriptor = owner(page);
      return descriptor != null && descriptor.source == page && descriptor.lane >= 0;
    endfunction

    function pme_descriptor by_tag(bit [15:0] tag);
      foreach (active[i])
        if (active[i].tag == tag)
          return active[i];
      return null;
    endfunction

    // the host port must not write a destination page before its release
    function bit host_may_write(page_t page);
      if (destination_use.exists(page) && destination_use[page] > 0)
        return 0;
      foreach (active[i])
        if (active[i].source == page && active[i].fence_taken >= 0)
          return 0;
      return 1;
    endfunction

    function bit idle();
      return planned.size() == 0 && active.size() == 0;
    endfunction

    // a descriptor starts only when no earlier one waits for an overlapping slot
    function void check_start_order(pme_descriptor started);
      for (int i = 0; i < active.size(); i++) begin
        if (active[i].index > started.index)
          break;
        for (int j = 0; j < i; j++)
          if (active[j].overlaps(active[i]) ||
              (fault == "start_order" && active[j].index == 0 && active[i].index == 1)) begin
            fail("start order", $sformatf("%s started while %s waits for %s",
                 started.name(), active[i].name(), active[j].name()));
            return;
          end
      end
    endfunction

    // source reads

    function pme_descriptor read_request(bit [45:0] address, bit [5:0] id);
      pme_descriptor descriptor;
      page_t page;
      int line;
      page = address[45:12];
      line = int'(address[11:6]);
      descriptor = owner(page);
      if (descriptor == null) begin
        fail("read address", $sformatf("read of line %011h, no page in flight", address));
        return null;
      end
      if (descriptor.source != page) begin
        fail("read address", $sformatf("read of line %011h, a destination page of %s",
             address, descriptor.name()));
        return null;
      end
      if (descriptor.read_issued[line])
        fail("read once", $sformatf("line %0d of %s read twice", line, descriptor.name()));
      if (descriptor.fence_offered >= 0)
        fail("read once", $sformatf("line %0d of %s read after its fence request", line,
             descriptor.name()));
      if (descriptor.lane < 0) begin
        descriptor.lane = int'(id[5:4]);
        descriptor.first_read = cycle;
        check_start_order(descriptor);
      end
      else if (descriptor.lane != int'(id[5:4]))
        fail("lane", $sformatf("%s read by lanes %0d and %0d", descriptor.name(),
             descriptor.lane, id[5:4]));
      descriptor.read_issued[line] = 1;
      descriptor.request_cycle[line] = cycle;
      return descriptor;
    endfunction

    // The tier controller takes the line's data now, before this cycle's host
    // writes, so the copy read holds the line as it stood at the end of the
    // previous cycle.
    function line_t capture(pme_descriptor descriptor, int line);
      line_address_t address;
      address = descriptor.source_line(line);
      history[address] = new(cycle - 1, read_memory(address));
      descriptor.capture_cycle[line] = cycle - 1;
      return read_memory(address);
    endfunction

    function void read_return(pme_descriptor descriptor, int line, bit [1:0] response);
      descriptor.return_cycle[line] = cycle;
      descriptor.read_returned[line] = 1;
      if (response != 0)
        descriptor.read_error = 1;
      if (descriptor.lane >= 0 && descriptor.lane < 4) begin
        lane_reads[descriptor.lane]++;
        if (keep_times)
          read_times[descriptor.lane].push_back(cycle);
        if (cycle >= window_start && cycle < window_end)
          window_reads++;
      end
    endfunction

    // destination writes

    function pme_descriptor write_request(bit [45:0] address, bit [5:0] id);
      pme_descriptor descriptor;
      page_t page;
      page = address[45:12];
      descriptor = owner(page);
      if (descriptor == null) begin
        fail("write address", $sformatf("write of line %011h, no page in flight", address));
        return null;
      end
      if (descriptor.destination != page) begin
        fail("write address", $sformatf("write of line %011h, the source page of %s",
             address, descriptor.name()));
        return null;
      end
      if (descriptor.release_offered >= 0 &&
          descriptor.last_host_write < descriptor.release_offered - RELEASE_REACH)
        fail("write address", $sformatf("write of line %011h after the release of %s",
             address, descriptor.name()));
      if (id[3:0] != 0 || int'(id[5:4]) != descriptor.lane)
        fail("write id", $sformatf("AWID %02h for %s, read on lane %0d", id,
             descriptor.name(), descriptor.lane));
      descriptor.writes_issued++;
      return descriptor;
    endfunction

    // latest uncontended host write that the copy write of a line must hold
    function longint visibility_floor(pme_descriptor descriptor, int line);
      pme_line_history line_history;
      longint floor;
      longint bound;
      line_history = history[descriptor.source_line(line)];
      floor = line_history.base_cycle;
      bound = descriptor.return_cycle[line] - VISIBILITY;
      if (fault == "visibility_tight")
        bound = descriptor.return_cycle[line] + 3;
      foreach (line_history.times[i]) begin
        longint when;
        when = line_history.times[i];
        if (when <= bound && when > floor && !contended(when, descriptor))
          floor = when;
      end
      return floor;
    endfunction

    function bit contended(longint when, pme_descriptor descriptor);
      for (longint back = 1; back <= CONTENTION_WINDOW; back++) begin
        int entry;
        entry = int'((when - back) % longint'(LOG_SIZE));
        if (log_cycle[entry] != when - back)
          continue;
        if (log_owner[entry] == null)
          continue;
        if (log_owner[entry].lane < 0 || log_owner[entry].lane == descriptor.lane)
          return 1;
      end
      return 0;
    endfunction

    function void write_data(pme_descriptor descriptor, bit [45:0] address, line_t data,
                             strobe_t strobes, longint data_cycle, bit apply = 1);
      line_address_t target;
      int line;
      target = address[45:6];
      line = int'(address[11:6]);
      if (apply)
        memory[target] = merge_bytes(read_memory(target), data, strobes);
      if (descriptor == null)
        return;

      if (!descriptor.copy_written[line]) begin
        if (strobes != ALL_BYTES)
          fail("copy write first", $sformatf("line %0d of %s: first write has WSTRB %016h",
               line, descriptor.name(), strobes));
        if (!descriptor.read_returned[line] || descriptor.return_cycle[line] >= data_cycle)
          fail("copy write", $sformatf("line %0d of %s written before its read returned",
               line, descriptor.name()));
        descriptor.copy_written[line] = 1;
        descriptor.lines_written++;
        if (descriptor.lane >= 0 && descriptor.lane < 4) begin
          lane_copies[descriptor.lane]++;
          if (keep_times)
            copy_times[descriptor.lane].push_back(data_cycle);
        end
        if (data_cycle >= window_start && data_cycle < window_end)
          window_copies++;
        if (data_cycle >= gap_start && data_cycle < gap_end && descriptor.lane >= 0 && descriptor.lane < 4)
          copy_gap(descriptor.lane, data_cycle);
        if (descriptor.read_returned[line] && !descriptor.read_error)
          check_copy(descriptor, line, data, data_cycle);
      end
      else begin
        descriptor.merge_backs[line]++;
        if (!descriptor.read_error)
          check_merge_back(descriptor, line, data, strobes, data_cycle);
      end
    endfunction

    function void check_copy(pme_descriptor descriptor, int line, line_t data, longint data_cycle);
      pme_line_history line_history;
      longint floor;
      strobe_t match;
      line_t expected;
      int byte_index;
      line_history = history[descriptor.source_line(line)];
      floor = visibility_floor(descriptor, line);
      match = line_history.matching(data, floor, data_cycle);
      if (data != line_history.base)
        merged_in_copy++;
      if (match != ALL_BYTES) begin
        byte_index = first_zero(match);
        expected = line_history.value_at(floor);
        fail("copy data", $sformatf(
             "line %0d of %s byte %0d is %02h, expected %02h (line as of cycle %0d, R beat in cycle %0d)",
             line, descriptor.name(), byte_index, data[8*byte_index +: 8],
             expected[8*byte_index +: 8], floor, descriptor.return_cycle[line]));
      end
    endfunction

    // A write accepted after the fence request's take is not merged.
    function void check_merge_back(pme_descriptor descriptor, int line, line_t data,
                                   strobe_t strobes, longint data_cycle);
      pme_line_history line_history;
      strobe_t written;
      strobe_t match;
      longint high;
      line_history = history[descriptor.source_line(line)];
      high = data_cycle;
      if (descriptor.fence_taken >= 0 && descriptor.fence_taken < high)
        high = descriptor.fence_taken;
      written = line_history.written(line_history.base_cycle, high);
      merge_back_count++;
      if (fault == "merge_back" && merge_back_count == 5)
        strobes = ALL_BYTES;
      if ((strobes & ~written) != 0)
        fail("merge-back strobes", $sformatf("line %0d of %s: WSTRB %016h, host wrote %016h",
             line, descriptor.name(), strobes, written));
      if (fault == "merge_data" && merge_back_count == 5)
        data = ~data;
      match = line_history.matching(data, line_history.base_cycle, high);
      if ((strobes & ~match) != 0)
        fail("merge-back data", $sformatf("line %0d of %s byte %0d holds no value the host wrote",
             line, descriptor.name(), first_zero(match | ~strobes)));
    endfunction

    function void write_response(pme_descriptor descriptor, bit [1:0] response);
      if (descriptor == null)
        return;
      descriptor.writes_answered++;
      if (response != 0)
        descriptor.write_error = 1;
    endfunction

    // host writes, applied to memory in the cycle the tap accepts them

    function void host_write(bit [45:0] address, line_t data, strobe_t strobes);
      line_address_t target;
      pme_descriptor descriptor;
      int entry;
      target = address[45:6];
      host_writes++;
      memory[target] = merge_bytes(read_memory(target), data, strobes);
      if (history.exists(target))
        history[target].add(cycle, data, strobes);
      descriptor = owner(address[45:12]);
      if (descriptor != null && descriptor.source != address[45:12])
        descriptor = null;
      if (descriptor != null) begin
        if (descriptor.fence_taken >= 0 && descriptor.release_offered < 0)
          fenced_writes++;
        // after the take the tap no longer matches the page
        if (descriptor.fence_taken >= 0 && cycle > descriptor.fence_taken) begin
          late_writes++;
          descriptor = null;
        end
      end
      if (descriptor != null) begin
        host_hits++;
        last_hit = cycle;
        descriptor.last_host_write = cycle;
      end
      entry = int'(cycle % longint'(LOG_SIZE));
      log_cycle[entry] = cycle;
      log_owner[entry] = descriptor;
    endfunction

    // completions

    function void completion(bit [31:0] record, bit accepted);
      pme_descriptor descriptor;
      int global_slot;
      descriptor = by_tag(record[15:0]);
      global_slot = int'(record[23:19]);
      if (record[31:24] != 0)
        fail("completion format", $sformatf("reserved bits set in %08h", record));
      if (descriptor == null) begin
        fail("completion", $sformatf("record %08h names no page in flight", record));
        return;
      end

      if (!record[16]) begin
        if (descriptor.fence_taken >= 0) begin
          fail("completion order", $sformatf("second fence request for %s", descriptor.name()));
          return;
        end
        if (descriptor.fence_offered < 0) begin
          descriptor.fence_offered = cycle;
          descriptor.fence_record = record;
          if (record[18:17] != 0)
            fail("completion format", $sformatf("fence request %08h carries error bits", record));
          if (descriptor.lines_written != PAGE_LINES)
            fail("fence", $sformatf("fence request for %s after %0d of 64 lines", descriptor.name(),
                 descriptor.lines_written));
          if (int'(record[23:22]) >= int'(lanes) || int'(record[23:22]) != descriptor.lane)
            fail("completion slot", $sformatf("%s read on lane %0d, fence request %08h",
                 descriptor.name(), descriptor.lane, record));
          if (slot_holder.exists(global_slot) && slot_holder[global_slot] != descriptor)
            fail("slot reuse", $sformatf("slot %0d reported for %s while %s holds it", global_slot,
                 descriptor.name(), slot_holder[global_slot].name()));
          if (slot_freed.exists(global_slot) && descriptor.first_read <= slot_freed[global_slot])
            fail("slot reuse", $sformatf("%s read in cycle %0d, slot %0d released in cycle %0d",
                 descriptor.name(), descriptor.first_read, global_slot, slot_freed[global_slot]));
          slot_holder[global_slot] = descriptor;
          descriptor.slot = global_slot;
        end
        if (accepted)
          descriptor.fence_taken = cycle;
        return;
      end

      if (descriptor.fence_taken < 0) begin
        fail("completion order", $sformatf("release of %s before its fence request was taken",
             descriptor.name()));
        return;
      end
      if (descriptor.release_offered < 0) begin
        descriptor.release_offered = cycle;
        if (cycle - descriptor.fence_taken < (fault == "release_early" ? 100 : 8))
          fail("release", $sformatf("release of %s %0d cycles after its fence request", descriptor.name(),
               cycle - descriptor.fence_taken));
        if (descriptor.writes_answered != descriptor.writes_issued)
          fail("release", $sformatf("release of %s with %0d writes unanswered", descriptor.name(),
               descriptor.writes_issued - descriptor.writes_answered));
        if (global_slot != descriptor.slot)
          fail("completion slot", $sformatf("release %08h of %s, fence request %08h", record,
               descriptor.name(), descriptor.fence_record));
        if (record[17] != descriptor.read_error || record[18] != descriptor.write_error)
          fail("completion errors", $sformatf("release %08h of %s, read error %0d, write error %0d",
               record, descriptor.name(), descriptor.read_error, descriptor.write_error));
      end
      if (accepted)
        release_page(descriptor);
    endfunction

    function void release_page(pme_descriptor descriptor);
      descriptor.release_taken = cycle;
      if (!descriptor.read_error && !descriptor.write_error)
        check_page(descriptor);
      foreach (active[i])
        if (active[i] == descriptor) begin
          active.delete(i);
          break;
        end
      forget(descriptor);
      if (fault != "slot_reuse")
        slot_holder.delete(descriptor.slot);
      slot_freed[descriptor.slot] = cycle;
      releases++;
      if (descriptor.read_error || descriptor.write_error)
        error_releases++;
      if (active.size() == 0)
        host_hits = 0;
    endfunction

    function void forget(pme_descriptor descriptor);
      destination_use[descriptor.destination]--;
      tag_in_use.delete(descriptor.tag);
      for (int line = 0; line < PAGE_LINES; line++)
        if (history.exists(descriptor.source_line(line)))
          history.delete(descriptor.source_line(line));
    endfunction

    // destination page against the source page as it stood when the fence
    // request was taken, with the writes accepted in that cycle and none later
    function void check_page(pme_descriptor descriptor);
      longint low;
      longint high;
      int bad_lines;
      low = descriptor.fence_taken;
      // a later write to a self copy lands on its destination
      high = descriptor.source == descriptor.destination ? descriptor.release_taken : low;
      bad_lines = 0;
      pages_checked++;
      for (int line = 0; line < PAGE_LINES; line++) begin
        pme_line_history line_history;
        line_t seen;
        line_t expected;
        strobe_t match;
        int byte_index;
        if (!history.exists(descriptor.source_line(line))) begin
          fail("destination page", $sformatf("line %0d of %s was never read", line, descriptor.name()));
          continue;
        end
        line_history = history[descriptor.source_line(line)];
        seen = read_memory(descriptor.destination_line(line));
        match = line_history.matching(seen, low, high);
        if (match != ALL_BYTES) begin
          bad_lines++;
          byte_index = first_zero(match);
          expected = line_history.value_at(low);
          if (bad_lines <= 3)
            fail("destination page", $sformatf(
                 "line %0d of %s byte %0d is %02h, expected %02h (source as of cycle %0d)",
                 line, descriptor.name(), byte_index, seen[8*byte_index +: 8],
                 expected[8*byte_index +: 8], low));
        end
      end
    endfunction

    // core reset drops every page in flight
    function void reset_core();
      foreach (active[i])
        forget(active[i]);
      active.delete();
      slot_holder.delete();
      slot_freed.delete();
      releases = 0;
      error_releases = 0;
      host_hits = 0;
    endfunction

    function void copy_gap(int lane, longint when);
      int block;
      if (when - last_copy[lane] > longest_gap[lane])
        longest_gap[lane] = when - last_copy[lane];
      last_copy[lane] = when;
      block = int'((when - gap_start) / RATE_BLOCK);
      if (when < gap_end)
        block_copies[lane][block] = block_copies[lane][block] + 1;
    endfunction

    function void open_gap_window(longint start, longint length);
      gap_start = start;
      gap_end = start + length;
      foreach (last_copy[lane]) begin
        last_copy[lane] = start;
        longest_gap[lane] = 0;
        block_copies[lane].delete();
        for (longint block = 0; block < (length + RATE_BLOCK - 1) / RATE_BLOCK; block++)
          block_copies[lane].push_back(0);
      end
    endfunction

    // the wait from a lane's last copy write to the end of the window counts too
    function void close_gap_window();
      foreach (last_copy[lane])
        copy_gap(lane, gap_end);
    endfunction

    function void open_window(longint start, longint length);
      window_start = start;
      window_end = start + length;
      window_reads = 0;
      window_copies = 0;
    endfunction
  endclass

endpackage
