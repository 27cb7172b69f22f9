// Occlusion-PME host port: writes offered to the tap
package pme_host_driver_pkg;
  import pme_tb_pkg::*;
  import pme_ref_model_pkg::*;

  class pme_host_write;
    bit [45:0] address;
    line_t data;
    strobe_t strobes;
  endclass

  class pme_host_driver;
    pme_ref_model model;

    // settings
    int rate_percent = 0;
    bit pause = 0;
    int outstanding_percent = 50;
    int bystander_percent = 10;
    int target_lane = -1;
    page_t bystanders[$];
    pme_host_write directed[$];
    bit expect_full = 0;
    bit bank_free = 0;
    longint ready_due = 0;
    // a write in every cycle to one line, drawn for each page, of a started page of this lane, until its fence request is taken
    int storm_lane = -1;
    int storm_line = 0;
    pme_descriptor storm_page;
    int unsigned storm_moves = 0;
    int unsigned storm_idle = 0;

    // port
    bit valid = 0;
    bit [45:0] address = '0;
    line_t data = '0;
    strobe_t strobes = '0;

    int unsigned accepted = 0;
    longint last_accepted = -1;
    int unsigned waits = 0;
    longint holes[$];
    int unsigned hole_count = 0;
    bit holes_over = 0;
    bit dropped = 0;

    function new(pme_ref_model model);
      this.model = model;
    endfunction

    function void offer(bit [45:0] write_address, line_t write_data, strobe_t write_strobes);
      valid = 1;
      address = {write_address[45:6], 6'(pick(0, 63))};
      data = write_data;
      strobes = write_strobes;
    endfunction

    function void push(bit [45:0] write_address, line_t write_data, strobe_t write_strobes);
      pme_host_write write;
      write = new();
      write.address = write_address;
      write.data = write_data;
      write.strobes = write_strobes;
      directed.push_back(write);
    endfunction

    // often a line whose read is in flight, where the write meets the merge
    function int choose_line(pme_descriptor descriptor);
      bit [63:0] open_lines;
      int line;
      open_lines = descriptor.read_issued & ~descriptor.read_returned;
      line = pick(0, 63);
      if (open_lines != 0 && chance(outstanding_percent))
        while (!open_lines[line])
          line = (line + 1) % 64;
      return line;
    endfunction

    function bit choose(output bit [45:0] write_address);
      pme_descriptor descriptor;
      int line;
      if (bystanders.size() > 0 && chance(bystander_percent)) begin
        write_address = {bystanders[pick(0, bystanders.size() - 1)], 6'(pick(0, 63)), 6'd0};
        return 1;
      end
      for (int attempt = 0; attempt < 4; attempt++) begin
        int count;
        count = model.active.size() + model.planned.size();
        if (count == 0)
          return 0;
        count = pick(0, count - 1);
        if (count < model.active.size())
          descriptor = model.active[count];
        else
          descriptor = model.planned[count - model.active.size()];
        if (target_lane >= 0 && descriptor.lane != target_lane)
          continue;
        if (!model.host_may_write(descriptor.source))
          continue;
        line = choose_line(descriptor);
        write_address = {descriptor.source, 6'(line), 6'd0};
        return 1;
      end
      return 0;
    endfunction

    // The fence request is taken before this runs in the same cycle, so a
    // page leaves the storm with the write accepted in the cycle of its take.
    function bit storm_target();
      pme_descriptor candidates[$];
      if (storm_page != null && storm_page.lane == storm_lane && storm_page.release_taken < 0 &&
          model.host_may_write(storm_page.source))
        return 1;
      foreach (model.active[i])
        if (model.active[i].lane == storm_lane && model.active[i].fence_offered < 0 &&
            model.host_may_write(model.active[i].source))
          candidates.push_back(model.active[i]);
      if (candidates.size() == 0) begin
        storm_page = null;
        return 0;
      end
      storm_page = candidates[pick(0, candidates.size() - 1)];
      storm_line = pick(0, PAGE_LINES - 1);
      storm_moves++;
      return 1;
    endfunction

    function void next();
      bit [45:0] write_address;
      if (directed.size() > 0) begin
        pme_host_write write;
        write = directed.pop_front();
        offer(write.address, write.data, write.strobes);
        return;
      end
      if (storm_lane >= 0) begin
        if (storm_target())
          offer({storm_page.source, 6'(storm_line), 6'd0}, random_line(), random_strobes());
        else
          storm_idle++;
        return;
      end
      if (pause || rate_percent == 0 || !chance(rate_percent))
        return;
      if (choose(write_address))
        offer(write_address, random_line(), random_strobes());
    endfunction

    function void step(bit ready);
      if (valid && !ready)
        waits++;
      if (valid && ready) begin
        accepted++;
        last_accepted = cycle;
        if (fault == "host_drop" && !dropped && accepted >= 40 && model.copying(address[45:12]))
          dropped = 1;
        else
          model.host_write(address, data, strobes);
        valid = 0;
      end

      // Without a full combining bank the tap's ready falls only for the holes
      // that host writes to pages in flight make for the lanes' copy traffic,
      // at most three cycles in any six.
      if (fault == "tap_ready" && accepted == 50)
        ready = 0;
      if (!ready && cycle >= ready_due && !expect_full && (bank_free || model.host_hits < BANK_GUARD)) begin
        while (holes.size() > 0 && holes[0] <= cycle - HOLE_WINDOW)
          void'(holes.pop_front());
        holes.push_back(cycle);
        hole_count++;
        if (cycle - model.last_hit > HOLE_REACH)
          fail("tap ready", $sformatf("host_wr_ready low, last host write to a page in flight %0d cycles before",
               cycle - model.last_hit));
        else if (holes.size() > HOLES_PER_WINDOW && !holes_over)
          fail("tap ready", $sformatf("host_wr_ready low in %0d of the last %0d cycles", holes.size(),
               HOLE_WINDOW));
        holes_over = holes.size() > HOLES_PER_WINDOW;
      end

      if (!valid)
        next();
    endfunction
  endclass

endpackage
