// Occlusion-PME source tier controller: AXI4 read slave over the reference memory
package pme_axi_source_pkg;
  import pme_tb_pkg::*;
  import pme_ref_model_pkg::*;

  class pme_read;
    bit [5:0] id;
    bit [45:0] address;
    pme_descriptor owner;
    longint requested;
    longint due;
    int late;
    bit captured;
    bit pinned;
    line_t data;
    bit [1:0] response;
  endclass

  class pme_axi_source;
    pme_ref_model model;

    // settings
    int latency_min = 40;
    int latency_max = 60;
    // when above 0, every beat is offered this many cycles after its AR handshake
    int exact_latency = 0;
    // offer latencies that a lane's reads take in turn, where its list is not empty
    int lane_latencies[4][$];
    // latencies of a lane's next reads, ahead of lane_latencies, and the first read of each flood
    int flood_latencies[4][$];
    bit flood_armed[4];
    longint flood_start[4];
    bit oldest_first = 0;
    // when above 0, at most beat_limit beats of one lane are offered in any beat_window cycles
    int beat_limit = 0;
    int beat_window = 12;
    // when above 0, a beat may come later than this only while the port holds another beat
    int latency_bound = 0;
    int ready_percent = 100;
    int late_capture_percent = 0;
    int error_percent = 0;
    bit follow_valid = 0;
    bit hold_lane[4];
    bit hold_page[page_t];
    longint release_at[line_address_t];
    int pin_count[page_t];
    bit [1:0] error_line[line_address_t];

    // port
    bit arready = 0;
    bit rvalid = 0;
    line_t rdata = '0;
    bit [5:0] rid = '0;
    bit [1:0] rresp = '0;

    pme_read waiting[$];
    pme_read current;
    int open_reads[4];
    bit address_waiting = 0;
    bit [45:0] waiting_address;
    bit [5:0] waiting_id;
    int unsigned requests = 0;
    int unsigned beats = 0;
    int unsigned injected = 0;
    int unsigned bounded_requests = 0;
    int latency_turn[4];
    longint recent_offers[4][$];

    // offers of each lane, kept while keep_offers is set
    bit keep_offers = 0;
    longint offer_times[4][$];
    int fastest_offer = 0;
    int slowest_offer = 0;
    int late_offers = 0;

    function new(pme_ref_model model);
      this.model = model;
      foreach (hold_lane[i])
        hold_lane[i] = 0;
      foreach (open_reads[i])
        open_reads[i] = 0;
      foreach (latency_turn[i])
        latency_turn[i] = 0;
    endfunction

    function void clear_offers();
      for (int lane = 0; lane < 4; lane++) begin
        offer_times[lane].delete();
        recent_offers[lane].delete();
        lane_latencies[lane].delete();
        flood_latencies[lane].delete();
        flood_armed[lane] = 0;
        flood_start[lane] = -1;
        latency_turn[lane] = 0;
      end
      fastest_offer = 1000000;
      slowest_offer = 0;
      late_offers = 0;
    endfunction

    // the tier controller's end is cleared by the core reset
    function void reset();
      waiting.delete();
      current = null;
      rvalid = 0;
      arready = 0;
      address_waiting = 0;
      release_at.delete();
      foreach (open_reads[i])
        open_reads[i] = 0;
    endfunction

    // keep back the first reads of a page, so that its slot stays busy without filling the lock table
    function void pin(page_t page, int count);
      pin_count[page] = count;
    endfunction

    function void unpin(page_t page);
      pin_count.delete(page);
      foreach (waiting[i])
        if (waiting[i].address[45:12] == page)
          waiting[i].pinned = 0;
    endfunction

    // a read whose latency has passed and that only the hold keeps back
    function bit due(line_address_t line);
      foreach (waiting[i])
        if (waiting[i].address[45:6] == line)
          return waiting[i].due <= cycle;
      return 0;
    endfunction

    function bit held(pme_read read);
      line_address_t line;
      line = read.address[45:6];
      if (read.pinned)
        return 1;
      if (hold_lane[read.id[5:4]])
        return 1;
      if (hold_page.exists(read.address[45:12]) && hold_page[read.address[45:12]])
        return !(release_at.exists(line) && release_at[line] <= cycle);
      return 0;
    endfunction

    function void take_data(pme_read read);
      pme_descriptor owner;
      line_t data;
      owner = read.owner;
      read.captured = 1;
      if (owner == null) begin
        read.data = model.read_memory(read.address[45:6]);
        return;
      end
      data = model.capture(owner, int'(read.address[11:6]));
      read.data = data;
    endfunction

    function void request(bit [45:0] address, bit [5:0] id);
      pme_read read;
      bit [45:0] seen_address;
      bit [5:0] seen_id;
      int lane;
      seen_address = address;
      seen_id = id;
      lane = int'(id[5:4]);
      requests++;
      if (fault == "read_twice" && requests == 50)
        void'(model.read_request(seen_address, seen_id));
      if (fault == "read_address" && requests == 60)
        seen_address[12] = !seen_address[12];
      read = new();
      read.id = id;
      read.address = address;
      read.requested = cycle;
      read.late = 0;
      if (fault == "read_lane" && requests == 45)
        seen_id[4] = !seen_id[4];
      if (fault == "read_limit" && requests == 30)
        open_reads[id[5:4]] += READS_PER_LANE;
      read.owner = model.read_request(seen_address, seen_id);
      // rvalid is registered, so a read due in cycle d is offered in cycle d + 1
      if (exact_latency > 0)
        read.due = cycle + longint'(exact_latency) - 1;
      else if (flood_latencies[lane].size() > 0) begin
        read.due = cycle + longint'(flood_latencies[lane].pop_front()) - 1;
        if (flood_armed[lane]) begin
          flood_armed[lane] = 0;
          flood_start[lane] = cycle;
        end
      end
      else if (lane_latencies[id[5:4]].size() > 0) begin
        read.due = cycle + longint'(lane_latencies[id[5:4]][latency_turn[id[5:4]]]) - 1;
        latency_turn[id[5:4]] = (latency_turn[id[5:4]] + 1) % lane_latencies[id[5:4]].size();
      end
      else
        read.due = cycle + longint'(pick(latency_min, latency_max));
      if (latency_bound > 0) begin
        bounded_requests++;
        if (fault == "offer_late" && bounded_requests == 200)
          read.due = cycle + longint'(latency_bound) + 4;
        if (fault == "offer_early" && bounded_requests == 200)
          read.due = cycle;
      end
      read.captured = 0;
      read.pinned = 0;
      if (pin_count.exists(address[45:12]) && pin_count[address[45:12]] > 0) begin
        read.pinned = 1;
        pin_count[address[45:12]]--;
      end
      read.response = 0;
      if (error_line.exists(address[45:6])) begin
        read.response = error_line[address[45:6]];
        error_line.delete(address[45:6]);
      end
      else if (error_percent > 0 && chance(error_percent))
        read.response = chance(50) ? 2'd2 : 2'd3;
      if (!chance(late_capture_percent))
        take_data(read);
      if (open_reads[id[5:4]] >= READS_PER_LANE)
        fail("read id", $sformatf("lane %0d has more than %0d reads outstanding", id[5:4],
             READS_PER_LANE));
      open_reads[id[5:4]]++;
      waiting.push_back(read);
    endfunction

    function void check_request(bit valid, bit [45:0] address, bit [5:0] id, bit [7:0] length,
                                bit [2:0] size, bit [1:0] burst);
      if (fault == "ar_fields" && requests == 40)
        length = 1;
      if (address_waiting) begin
        if (fault == "ar_stable")
          address = address ^ 46'h40;
        if (!valid)
          fail("read handshake", "src_arvalid fell before its handshake");
        else if (address != waiting_address || id != waiting_id)
          fail("read handshake", $sformatf("AR changed from %011h/%02h to %011h/%02h before its handshake",
               waiting_address, waiting_id, address, id));
      end
      if (valid) begin
        if (length != 0 || size != 6 || burst != 1)
          fail("read fields", $sformatf("ARLEN %0d ARSIZE %0d ARBURST %0d", length, size, burst));
        if (address[5:0] != 0)
          fail("read fields", $sformatf("ARADDR %011h is not a line address", address));
        if (int'(id[5:4]) >= int'(lanes))
          fail("read fields", $sformatf("ARID %02h names lane %0d of %0d", id, id[5:4], lanes));
      end
    endfunction

    // beats of the lane offered in the beat_window - 1 cycles up to this one
    function int recent_beats(int lane);
      int count;
      count = 0;
      for (int i = 0; i < recent_offers[lane].size(); i++)
        if (recent_offers[lane][i] > cycle + 1 - longint'(beat_window))
          count++;
      return count;
    endfunction

    function bit crowded(int lane);
      if (beat_limit <= 0)
        return 0;
      if (fault == "beat_spacing")
        return recent_beats(lane) > beat_limit;
      return recent_beats(lane) >= beat_limit;
    endfunction

    // the beat goes on the port in the next cycle
    function void note_offer(pme_read read);
      int lane;
      int taken;
      longint offered;
      lane = int'(read.id[5:4]);
      offered = cycle + 1;
      taken = int'(offered - read.requested);
      if (read.late > 0) begin
        late_offers++;
        fail("read latency", $sformatf("beat of read %02h at %011h offered %0d cycles after its AR handshake, in %0d cycles past %0d with the R port free",
             read.id, read.address, taken, read.late, latency_bound));
      end
      recent_offers[lane].push_back(offered);
      while (recent_offers[lane][0] <= offered - longint'(beat_window))
        void'(recent_offers[lane].pop_front());
      if (beat_limit > 0 && recent_offers[lane].size() > beat_limit)
        fail("read spacing", $sformatf("%0d beats of lane %0d offered in the %0d cycles to cycle %0d, %0d allowed",
             recent_offers[lane].size(), lane, beat_window, offered, beat_limit));
      if (keep_offers) begin
        offer_times[lane].push_back(offered);
        if (taken < fastest_offer)
          fastest_offer = taken;
        if (taken > slowest_offer)
          slowest_offer = taken;
      end
    endfunction

    function void choose_beat();
      pme_read ready_reads[$];
      bit [63:0] seen_ids;
      pme_read read;
      seen_ids = '0;
      foreach (waiting[i]) begin
        read = waiting[i];
        if (!seen_ids[read.id] && read.due <= cycle && !held(read) && !crowded(int'(read.id[5:4])))
          ready_reads.push_back(read);
        seen_ids[read.id] = 1;
      end
      if (ready_reads.size() == 0)
        return;
      if (oldest_first)
        read = ready_reads[0];
      else
        read = ready_reads[$urandom_range(ready_reads.size() - 1, 0)];
      foreach (waiting[i])
        if (waiting[i] == read) begin
          waiting.delete(i);
          break;
        end
      if (!read.captured)
        take_data(read);
      note_offer(read);
      current = read;
      rvalid = 1;
      rid = read.id;
      rresp = read.response;
      rdata = read.response != 0 ? ~read.data : read.data;
      if (fault == "read_data" && beats == 100)
        rdata[13*8 +: 8] = ~rdata[13*8 +: 8];
      if (fault == "read_hidden_error" && beats == 100)
        rresp = 2;
    endfunction

    function void step(bit arvalid, bit [45:0] araddr, bit [5:0] arid, bit [7:0] arlen,
                       bit [2:0] arsize, bit [1:0] arburst, bit rready);
      check_request(arvalid, araddr, arid, arlen, arsize, arburst);
      if (arvalid && arready)
        request(araddr, arid);
      address_waiting = arvalid && !arready;
      waiting_address = araddr;
      waiting_id = arid;

      // cycles past the bound in which a waiting beat found the port free
      if (latency_bound > 0 && !rvalid)
        foreach (waiting[i])
          if (cycle >= waiting[i].requested + longint'(latency_bound))
            waiting[i].late++;

      if (rvalid && rready) begin
        if (current.owner != null)
          model.read_return(current.owner, int'(current.address[11:6]), current.response);
        open_reads[current.id[5:4]]--;
        beats++;
        current = null;
        rvalid = 0;
      end
      if (current == null)
        choose_beat();

      // a slave may wait for valid before it raises ready, and a master must not wait for ready
      arready = (!follow_valid || arvalid) && chance(ready_percent);
    endfunction
  endclass

endpackage
