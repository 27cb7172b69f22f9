// Occlusion-PME destination tier controller: AXI4 write slave over the reference memory
package pme_axi_destination_pkg;
  import pme_tb_pkg::*;
  import pme_ref_model_pkg::*;

  class pme_write_address;
    bit [45:0] address;
    bit [5:0] id;
    pme_descriptor owner;
  endclass

  class pme_write_data;
    line_t data;
    strobe_t strobes;
    longint when;
  endclass

  class pme_write_response;
    bit [5:0] id;
    page_t page;
    pme_descriptor owner;
    longint due;
    bit [1:0] response;
  endclass

  class pme_axi_destination;
    pme_ref_model model;

    // settings
    int address_ready_percent = 100;
    int data_ready_percent = 100;
    int latency_min = 2;
    int latency_max = 12;
    int error_percent = 0;
    bit follow_valid = 0;
    bit stop = 0;
    bit [1:0] error_page[page_t];
    // responses of a listed page go out only while its count lasts
    int response_budget[page_t];

    // port
    bit awready = 0;
    bit wready = 0;
    bit bvalid = 0;
    bit [5:0] bid = '0;
    bit [1:0] bresp = '0;

    pme_write_address addresses[$];
    pme_write_data beats[$];
    pme_write_response responses[$];
    pme_write_response current;
    bit address_waiting = 0;
    bit [45:0] waiting_address;
    bit [5:0] waiting_id;
    bit data_waiting = 0;
    line_t waiting_data;
    strobe_t waiting_strobes;
    int unsigned address_count = 0;
    int unsigned data_count = 0;
    int unsigned commits = 0;
    int unsigned answers = 0;

    function new(pme_ref_model model);
      this.model = model;
    endfunction

    // the tier controller's end is cleared by the core reset
    function void reset();
      addresses.delete();
      beats.delete();
      responses.delete();
      current = null;
      bvalid = 0;
      awready = 0;
      wready = 0;
      address_waiting = 0;
      data_waiting = 0;
      response_budget.delete();
    endfunction

    function void check_ports(bit awvalid, bit [45:0] awaddr, bit [5:0] awid, bit [7:0] awlen,
                              bit [2:0] awsize, bit [1:0] awburst, bit wvalid, line_t wdata,
                              strobe_t wstrb, bit wlast);
      if (address_waiting) begin
        if (fault == "aw_stable")
          awaddr[6] = !awaddr[6];
        if (!awvalid)
          fail("write handshake", "dst_awvalid fell before its handshake");
        else if (awaddr != waiting_address || awid != waiting_id)
          fail("write handshake", $sformatf("AW changed from %011h/%02h to %011h/%02h before its handshake",
               waiting_address, waiting_id, awaddr, awid));
      end
      if (data_waiting) begin
        if (fault == "w_stable")
          wdata[0] = !wdata[0];
        if (!wvalid)
          fail("write handshake", "dst_wvalid fell before its handshake");
        else if (wdata != waiting_data || wstrb != waiting_strobes)
          fail("write handshake", "W data or strobes changed before the handshake");
      end
      if (fault == "aw_fields" && address_count == 30)
        awlen = 1;
      if (awvalid) begin
        if (awlen != 0 || awsize != 6 || awburst != 1)
          fail("write fields", $sformatf("AWLEN %0d AWSIZE %0d AWBURST %0d", awlen, awsize, awburst));
        if (awaddr[5:0] != 0)
          fail("write fields", $sformatf("AWADDR %011h is not a line address", awaddr));
        if (awid[3:0] != 0 || int'(awid[5:4]) >= int'(lanes))
          fail("write fields", $sformatf("AWID %02h", awid));
      end
      if (wvalid && !wlast)
        fail("write fields", "WLAST low");
    endfunction

    function void commit();
      pme_write_address address;
      pme_write_data beat;
      pme_write_response response;
      strobe_t strobes;
      address = addresses.pop_front();
      beat = beats.pop_front();
      commits++;
      strobes = beat.strobes;
      if (fault == "write_strobes" && commits == 30)
        strobes[0] = 0;
      if (!(fault == "write_unseen" && commits == 70))
        model.write_data(address.owner, address.address, beat.data, strobes, beat.when,
                         !(fault == "write_drop" && commits == 60));
      response = new();
      response.id = address.id;
      response.page = address.address[45:12];
      response.owner = address.owner;
      response.due = cycle + longint'(pick(latency_min, latency_max));
      response.response = 0;
      if (error_page.exists(address.address[45:12])) begin
        response.response = error_page[address.address[45:12]];
        error_page.delete(address.address[45:12]);
      end
      else if (error_percent > 0 && chance(error_percent))
        response.response = chance(50) ? 2'd2 : 2'd3;
      responses.push_back(response);
    endfunction

    function bit held(pme_write_response response);
      return response_budget.exists(response.page) && response_budget[response.page] <= 0;
    endfunction

    // responses of one ID go back in order, different IDs in any order
    function void choose_response();
      pme_write_response ready_responses[$];
      bit [63:0] seen_ids;
      pme_write_response response;
      seen_ids = '0;
      foreach (responses[i]) begin
        response = responses[i];
        if (!seen_ids[response.id] && response.due <= cycle && !held(response))
          ready_responses.push_back(response);
        seen_ids[response.id] = 1;
      end
      if (ready_responses.size() == 0)
        return;
      response = ready_responses[$urandom_range(ready_responses.size() - 1, 0)];
      foreach (responses[i])
        if (responses[i] == response) begin
          responses.delete(i);
          break;
        end
      if (response_budget.exists(response.page))
        response_budget[response.page]--;
      current = response;
      bvalid = 1;
      bid = response.id;
      bresp = response.response;
      if (fault == "write_hidden_error" && answers == 50)
        bresp = 2;
    endfunction

    function void step(bit awvalid, bit [45:0] awaddr, bit [5:0] awid, bit [7:0] awlen,
                       bit [2:0] awsize, bit [1:0] awburst, bit wvalid, line_t wdata,
                       strobe_t wstrb, bit wlast, bit bready);
      check_ports(awvalid, awaddr, awid, awlen, awsize, awburst, wvalid, wdata, wstrb, wlast);

      if (awvalid && awready) begin
        pme_write_address address;
        bit [45:0] seen_address;
        bit [5:0] seen_id;
        address_count++;
        seen_address = awaddr;
        seen_id = awid;
        if (fault == "write_address" && address_count == 40)
          seen_address[12] = !seen_address[12];
        if (fault == "write_id" && address_count == 20)
          seen_id[4] = !seen_id[4];
        address = new();
        address.address = awaddr;
        address.id = awid;
        address.owner = model.write_request(seen_address, seen_id);
        addresses.push_back(address);
      end
      if (wvalid && wready) begin
        pme_write_data beat;
        data_count++;
        beat = new();
        beat.data = wdata;
        beat.strobes = wstrb;
        beat.when = cycle;
        beats.push_back(beat);
      end
      while (addresses.size() > 0 && beats.size() > 0)
        commit();
      address_waiting = awvalid && !awready;
      waiting_address = awaddr;
      waiting_id = awid;
      data_waiting = wvalid && !wready;
      waiting_data = wdata;
      waiting_strobes = wstrb;

      if (bvalid && bready) begin
        if (!(fault == "response_unseen" && answers == 40))
          model.write_response(current.owner, current.response);
        answers++;
        current = null;
        bvalid = 0;
      end
      if (current == null)
        choose_response();

      awready = !stop && (!follow_valid || awvalid) && chance(address_ready_percent);
      wready = !stop && (!follow_valid || wvalid) && chance(data_ready_percent);
    endfunction
  endclass

endpackage
