package iotlb_ref_model;
  import iotlb_pkg::*;

  // TIMES ARE IN PICOSECONDS
  localparam longint NEVER = 64'sh7fff_ffff_ffff_ffff;

  localparam int PASSTHRU_CYCLES = 2;
  localparam int DEFAULT_RETRY_LIMIT = 4;

  typedef logic [VMID_W+PASID_W+VPN_W-1:0] page_key_t;

  // DESCRIPTOR BITS
  localparam logic [63:0] LEAF_VALID    = 64'h1 << DESC_VALID;
  localparam logic [63:0] LEAF_READ     = 64'h1 << DESC_READ;
  localparam logic [63:0] LEAF_WRITE    = 64'h1 << DESC_WRITE;
  localparam logic [63:0] LEAF_ACCESSED = 64'h1 << DESC_ACCESSED;
  localparam logic [63:0] LEAF_DIRTY    = 64'h1 << DESC_DIRTY;
  localparam logic [63:0] LEAF_OA_MASK  = 64'h0000_0fff_ffff_f000;
  localparam logic [63:0] LEAF_FLAGS    = LEAF_VALID | LEAF_READ | LEAF_WRITE | LEAF_ACCESSED | LEAF_DIRTY;
  localparam logic [63:0] LEAF_SOFTWARE = ~(LEAF_OA_MASK | LEAF_FLAGS);

  // Common leaf kinds
  localparam logic [63:0] LEAF_CLEAN     = LEAF_VALID | LEAF_READ | LEAF_WRITE;
  localparam logic [63:0] LEAF_WRITTEN   = LEAF_CLEAN | LEAF_ACCESSED | LEAF_DIRTY;
  localparam logic [63:0] LEAF_READ_ONLY = LEAF_VALID | LEAF_READ | LEAF_ACCESSED;
  localparam logic [63:0] LEAF_NO_READ   = LEAF_VALID | LEAF_WRITE | LEAF_ACCESSED | LEAF_DIRTY;

  // PAGE KEYS
  function automatic page_key_t make_key(logic [VMID_W-1:0] vmid, logic [PASID_W-1:0] pasid,
                                         logic [VPN_W-1:0] vpn);
    return {vmid, pasid, vpn};
  endfunction

  function automatic logic [VMID_W-1:0] key_vmid(page_key_t key);
    return key[VPN_W+PASID_W +: VMID_W];
  endfunction

  function automatic logic [PASID_W-1:0] key_pasid(page_key_t key);
    return key[VPN_W +: PASID_W];
  endfunction

  function automatic logic [VPN_W-1:0] key_vpn(page_key_t key);
    return key[VPN_W-1:0];
  endfunction

  function automatic string key_text(page_key_t key);
    return $sformatf("vmid %h pasid %h vpn %h", key_vmid(key), key_pasid(key), key_vpn(key));
  endfunction

  function automatic bit inv_matches(logic [INV_KIND_W-1:0] kind, logic [VMID_W-1:0] vmid,
                                     logic [PASID_W-1:0] pasid, logic [VPN_W-1:0] vpn, page_key_t key);
    case (kind)
      INV_ALL:   return 1'b1;
      INV_VMID:  return key_vmid(key) == vmid;
      INV_PASID: return key_vmid(key) == vmid && key_pasid(key) == pasid;
      default:   return key_vmid(key) == vmid && key_pasid(key) == pasid && key_vpn(key) == vpn;
    endcase
  endfunction

  // ONE TRANSLATION AS A WALK SEES IT
  class translation;
    logic [FAULT_W-1:0] fault;
    logic [PPN_W-1:0]   ppn;
    bit                 read;
    bit                 write;
    bit                 s1_accessed;
    bit                 s1_dirty;
    bit                 s2_accessed;
    bit                 s2_dirty;
    logic [HPA_W-1:0]   s1_address;
    logic [HPA_W-1:0]   s2_address;
    longint             created;
    longint             superseded;
    longint             dead;          // no response handed over from here on may carry it
    longint             reset_dead;    // no request taken from here on may see it

    function new();
      fault       = FAULT_NONE;
      ppn         = '0;
      read        = 1'b0;
      write       = 1'b0;
      s1_accessed = 1'b0;
      s1_dirty    = 1'b0;
      s2_accessed = 1'b0;
      s2_dirty    = 1'b0;
      s1_address  = '0;
      s2_address  = '0;
      created     = 0;
      superseded  = NEVER;
      dead        = NEVER;
      reset_dead  = NEVER;
    endfunction

    function bit same(translation other);
      return fault == other.fault && ppn == other.ppn && read == other.read && write == other.write
          && s1_accessed == other.s1_accessed && s1_dirty == other.s1_dirty
          && s2_accessed == other.s2_accessed && s2_dirty == other.s2_dirty
          && s1_address == other.s1_address && s2_address == other.s2_address;
    endfunction

    // An invalidation removes a translation from every later response, a core reset from every later request.
    function bit live(longint accepted, longint answered);
      return created <= answered && dead > answered && reset_dead > accepted;
    endfunction

    function bit dirty_both();
      return fault == FAULT_NONE && s1_dirty && s2_dirty;
    endfunction

    // Reserved bits and, for a faulted walk, every field but the code carry noise.
    function logic [FILL_W-1:0] fill_word(logic [FAULT_W-1:0] code, logic [FILL_W-1:0] noise);
      logic [FILL_W-1:0] word;
      word = noise;
      if (code == FAULT_NONE) begin
        word[FILL_S1_ADDR_LSB +: 41] = s1_address[HPA_W-1:3];
        word[FILL_S2_ADDR_LSB +: 41] = s2_address[HPA_W-1:3];
        word[FILL_PPN_LSB +: PPN_W]  = ppn;
        word[FILL_READ]              = read;
        word[FILL_WRITE]             = write;
        word[FILL_S1_ACCESSED]       = s1_accessed;
        word[FILL_S1_DIRTY]          = s1_dirty;
        word[FILL_S2_ACCESSED]       = s2_accessed;
        word[FILL_S2_DIRTY]          = s2_dirty;
      end
      word[FILL_FAULT_LSB +: FAULT_W] = code;
      return word;
    endfunction

    function string text();
      string life;
      life = $sformatf("from %0d", created);
      if (superseded != NEVER) life = {life, $sformatf(" replaced %0d", superseded)};
      if (dead != NEVER) life = {life, $sformatf(" invalidated %0d", dead)};
      if (reset_dead != NEVER) life = {life, $sformatf(" reset %0d", reset_dead)};
      if (fault != FAULT_NONE) return $sformatf("[fault %0d, %s]", fault, life);
      return $sformatf("[ppn %h r%0d w%0d d1 %0d d2 %0d, %s]", ppn, read, write, s1_dirty, s2_dirty, life);
    endfunction
  endclass

  // A FILL AS THE WALKER DELIVERED IT
  class fill_record;
    translation         version;
    logic [FAULT_W-1:0] code;
    longint             delivered;
  endclass

  // A LEAF CHANGE BY A FABRIC MISCOMPARE
  class miscompare_record;
    logic [HPA_W-1:0] address;
    longint           seen;
  endclass

  // AN INVALIDATION AS THE BLOCK TOOK IT
  class inv_record;
    logic [INV_KIND_W-1:0] kind;
    logic [VMID_W-1:0]     vmid;
    logic [PASID_W-1:0]    pasid;
    logic [VPN_W-1:0]      vpn;
    longint                taken;
  endclass

  class page_record;
    page_key_t        key;
    logic [HPA_W-1:0] s1_address;
    translation       versions[$];
    fill_record       fills[$];
    longint           episode_start;   // last completed dirty update
    int               walks;

    function translation current();
      return versions[versions.size()-1];
    endfunction

    function bit uses_address(logic [HPA_W-1:0] address);
      if (s1_address == address) return 1'b1;
      foreach (versions[i]) if (versions[i].s2_address == address) return 1'b1;
      return 1'b0;
    endfunction

    function string history();
      string text;
      text = "";
      foreach (versions[i]) text = {text, " ", versions[i].text()};
      foreach (fills[i]) text = {text, $sformatf(" fill %0d at %0d", fills[i].code, fills[i].delivered)};
      return text;
    endfunction
  endclass

  // A REQUEST OF ONE CLUSTER
  class port_request;
    int                  port;
    page_key_t           key;
    logic [OFFSET_W-1:0] offset;
    bit                  write;
    logic [TAG_W-1:0]    tag;
    bit                  tracked;
    bit                  accepted;
    bit                  done;
    bit                  dropped;
    longint              accepted_at;
    longint              answered_at;
    logic [HPA_W-1:0]    addr;
    logic [FAULT_W-1:0]  fault;

    function new(int port_number, page_key_t page, bit is_write, logic [OFFSET_W-1:0] page_offset);
      port        = port_number;
      key         = page;
      write       = is_write;
      offset      = page_offset;
      tag         = '0;
      tracked     = 1'b0;
      accepted    = 1'b0;
      done        = 1'b0;
      dropped     = 1'b0;
      accepted_at = 0;
      answered_at = 0;
      addr        = '0;
      fault       = '0;
    endfunction

    function string text();
      return $sformatf("port %0d tag %0d %s %s offset %h", port, tag, write ? "write" : "read",
                       key_text(key), offset);
    endfunction
  endclass

  // PAGE TABLES AND THE ANSWERS THEY ALLOW
  class iotlb_model;
    logic [63:0]      memory [logic [HPA_W-1:0]];
    logic [HPA_W-1:0] stage2_leaf [logic [VMID_W+PPN_W-1:0]];   // by {vmid, intermediate page}
    page_record       pages [page_key_t];
    page_key_t        page_keys[$];
    miscompare_record miscompares[$];
    longint           reset_start[$];
    inv_record        inv_taken[$];
    longint           reset_end[$];
    bit               ppn_used [logic [PPN_W-1:0]];
    int               retry_limit;
    int               limit_value[$];      // RETRY_LIMIT history, for answers that span a change
    longint           limit_time[$];
    logic [HPA_W-1:0] next_s1_address;
    logic [HPA_W-1:0] next_s2_address;
    logic [PPN_W-1:0] next_ipa;
    int               read_cas_count;
    int               real_cas_count;
    int               miscompare_count;

    function new();
      clear();
    endfunction

    function void clear();
      memory.delete();
      stage2_leaf.delete();
      pages.delete();
      page_keys.delete();
      miscompares.delete();
      reset_start.delete();
      reset_end.delete();
      inv_taken.delete();
      ppn_used.delete();
      retry_limit      = DEFAULT_RETRY_LIMIT;
      limit_value.delete();
      limit_time.delete();
      next_s1_address  = 44'h0_0100_0000;
      next_s2_address  = 44'h0_0800_0000;
      next_ipa         = 32'h0004_0000;
      read_cas_count   = 0;
      real_cas_count   = 0;
      miscompare_count = 0;
    endfunction

    // BUILDING THE TABLES
    function logic [PPN_W-1:0] fresh_ppn();
      logic [PPN_W-1:0] ppn;
      do ppn = $urandom; while (ppn == '0 || ppn_used.exists(ppn));
      ppn_used[ppn] = 1'b1;
      return ppn;
    endfunction

    // A new stage-2 leaf for a new intermediate page of vmid
    function logic [PPN_W-1:0] add_stage2(logic [VMID_W-1:0] vmid, logic [63:0] s2_bits,
                                          logic [PPN_W-1:0] ppn);
      logic [PPN_W-1:0] ipa;
      ipa = next_ipa;
      next_ipa = next_ipa + 1;
      stage2_leaf[{vmid, ipa}] = next_s2_address;
      memory[next_s2_address] = (s2_bits & ~LEAF_OA_MASK) | (64'(ppn) << 12);
      next_s2_address = next_s2_address + 8;
      return ipa;
    endfunction

    function bit has_page(page_key_t key);
      return pages.exists(key);
    endfunction

    function page_record page(page_key_t key);
      return pages[key];
    endfunction

    function page_key_t add_page(logic [VMID_W-1:0] vmid, logic [PASID_W-1:0] pasid,
                                 logic [VPN_W-1:0] vpn, logic [63:0] s1_bits, logic [63:0] s2_bits,
                                 longint now);
      page_record record;
      page_key_t key;
      logic [PPN_W-1:0] ipa;
      translation first;
      key = make_key(vmid, pasid, vpn);
      if (pages.exists(key)) $display("ERROR bench made page %s twice", key_text(key));
      ipa = add_stage2(vmid, s2_bits, fresh_ppn());
      record = new;
      record.key = key;
      record.s1_address = next_s1_address;
      record.episode_start = 0;
      record.walks = 0;
      next_s1_address = next_s1_address + 8;
      memory[record.s1_address] = (s1_bits & ~LEAF_OA_MASK) | (64'(ipa) << 12);
      pages[key] = record;
      page_keys.push_back(key);
      first = walk(record);
      first.created = now;
      record.versions.push_back(first);
      return key;
    endfunction

    function logic [63:0] read_memory(logic [HPA_W-1:0] address);
      if (!memory.exists(address)) return '0;
      return memory[address];
    endfunction

    function logic [HPA_W-1:0] s1_address_of(page_key_t key);
      return pages[key].s1_address;
    endfunction

    function logic [HPA_W-1:0] s2_address_of(page_key_t key);
      return pages[key].current().s2_address;
    endfunction

    function translation current(page_key_t key);
      return pages[key].current();
    endfunction

    // THE WALK
    function translation walk(page_record record);
      translation result;
      logic [63:0] s1;
      logic [63:0] s2;
      logic [PPN_W-1:0] ipa;
      logic [VMID_W-1:0] vmid;
      result = new;
      vmid = key_vmid(record.key);
      s1 = read_memory(record.s1_address);
      result.s1_address = record.s1_address;
      if (!s1[DESC_VALID]) begin
        result.fault = FAULT_STAGE1;
        return result;
      end
      ipa = s1[DESC_OA_LSB +: PPN_W];
      if (!stage2_leaf.exists({vmid, ipa})) begin
        result.fault = FAULT_STAGE2;
        return result;
      end
      result.s2_address = stage2_leaf[{vmid, ipa}];
      s2 = read_memory(result.s2_address);
      if (!s2[DESC_VALID]) begin
        result.fault = FAULT_STAGE2;
        return result;
      end
      result.ppn         = s2[DESC_OA_LSB +: PPN_W];
      result.read        = s1[DESC_READ] & s2[DESC_READ];
      result.write       = s1[DESC_WRITE] & s2[DESC_WRITE];
      result.s1_accessed = s1[DESC_ACCESSED];
      result.s1_dirty    = s1[DESC_DIRTY];
      result.s2_accessed = s2[DESC_ACCESSED];
      result.s2_dirty    = s2[DESC_DIRTY];
      return result;
    endfunction

    function void refresh(page_record record, longint now);
      translation fresh;
      translation last;
      fresh = walk(record);
      last = record.current();
      if (fresh.same(last)) return;
      last.superseded = now;
      fresh.created = now;
      record.versions.push_back(fresh);
    endfunction

    // Every change of a leaf goes through here, so each page keeps its history.
    function void write_memory(logic [HPA_W-1:0] address, logic [63:0] value, longint now);
      memory[address] = value;
      foreach (page_keys[i]) begin
        if (pages[page_keys[i]].s1_address == address || pages[page_keys[i]].current().s2_address == address)
          refresh(pages[page_keys[i]], now);
      end
    endfunction

    // INVALIDATION AND CORE RESET
    function void invalidate(logic [INV_KIND_W-1:0] kind, logic [VMID_W-1:0] vmid,
                             logic [PASID_W-1:0] pasid, logic [VPN_W-1:0] vpn,
                             longint accepted, longint completed);
      foreach (page_keys[i]) begin
        if (inv_matches(kind, vmid, pasid, vpn, page_keys[i])) begin
          foreach (pages[page_keys[i]].versions[j]) begin
            if (pages[page_keys[i]].versions[j].superseded <= accepted
                && pages[page_keys[i]].versions[j].dead > completed)
              pages[page_keys[i]].versions[j].dead = completed;
          end
        end
      end
    endfunction

    function void invalidation_taken(logic [INV_KIND_W-1:0] kind, logic [VMID_W-1:0] vmid,
                                     logic [PASID_W-1:0] pasid, logic [VPN_W-1:0] vpn, longint now);
      inv_record record;
      record = new;
      record.kind = kind;
      record.vmid = vmid;
      record.pasid = pasid;
      record.vpn = vpn;
      record.taken = now;
      inv_taken.push_back(record);
    endfunction

    // An invalidation of the page was taken at or after the given time
    function bit invalidated_since(page_key_t key, longint since);
      foreach (inv_taken[i]) begin
        if (inv_taken[i].taken >= since
            && inv_matches(inv_taken[i].kind, inv_taken[i].vmid, inv_taken[i].pasid, inv_taken[i].vpn, key))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function void core_reset_begin(longint now);
      reset_start.push_back(now);
      reset_end.push_back(NEVER);
    endfunction

    // Every cached translation is gone once the core is out of reset.
    function void core_reset_end(longint now);
      if (reset_end.size() > 0) reset_end[reset_end.size()-1] = now;
      foreach (page_keys[i]) begin
        foreach (pages[page_keys[i]].versions[j]) begin
          if (pages[page_keys[i]].versions[j].superseded <= now && pages[page_keys[i]].versions[j].reset_dead > now)
            pages[page_keys[i]].versions[j].reset_dead = now;
        end
      end
    endfunction

    // RETRY LIMIT
    function void set_retry_limit(int limit, longint now);
      retry_limit = limit;
      limit_value.push_back(limit);
      limit_time.push_back(now);
    endfunction

    // The lowest limit in force at any time from one time to another
    function int lowest_limit(longint from, longint to);
      int lowest;
      lowest = DEFAULT_RETRY_LIMIT;
      foreach (limit_time[i]) if (limit_time[i] <= from) lowest = limit_value[i];
      foreach (limit_time[i]) if (limit_time[i] > from && limit_time[i] <= to && limit_value[i] < lowest) lowest = limit_value[i];
      return lowest;
    endfunction

    // WALKER RECORD
    function void record_fill(page_key_t key, translation version, logic [FAULT_W-1:0] code, longint now);
      fill_record fill;
      if (!pages.exists(key)) return;
      fill = new;
      fill.version = version;
      fill.code = code;
      fill.delivered = now;
      pages[key].fills.push_back(fill);
    endfunction

    // FABRIC COMPARE-AND-SWAP
    // Returns the old value. Sets error when the request breaks the update rules.
    function logic [63:0] compare_and_swap(logic [HPA_W-1:0] address, logic [63:0] compare,
                                           logic [63:0] swap, longint now, output string error);
      logic [63:0] old;
      miscompare_record miss;
      error = "";
      if (!memory.exists(address)) begin
        error = $sformatf("compare-and-swap to %h, which holds no leaf descriptor", address);
        return '0;
      end
      old = memory[address];
      if (compare == swap) begin
        read_cas_count++;
        return old;
      end
      real_cas_count++;
      if (swap != (compare | LEAF_ACCESSED | LEAF_DIRTY)) begin
        error = $sformatf("compare-and-swap to %h swaps %h for %h: only accessed and dirty may be added",
                          address, compare, swap);
        return old;
      end
      if (old == compare) begin
        write_memory(address, swap, now);
        foreach (page_keys[i]) begin
          if (pages[page_keys[i]].uses_address(address) && pages[page_keys[i]].current().dirty_both())
            pages[page_keys[i]].episode_start = now;
        end
      end else begin
        miscompare_count++;
        miss = new;
        miss.address = address;
        miss.seen = now;
        miscompares.push_back(miss);
      end
      return old;
    endfunction

    // A fill without fault whose walk no completed invalidation or core reset has removed
    function bit usable(fill_record fill, longint accepted, longint answered);
      return fill.code == FAULT_NONE && fill.delivered <= answered && fill.version.live(accepted, answered);
    endfunction

    // THE ANSWER CHECK
    // Returns "" for an answer that the specification allows, else the reason. Every answer without a
    // fault must come from a fill of the page, so a write needs a fill taken after both leaves were dirty.
    function string check_answer(page_key_t key, bit write, logic [OFFSET_W-1:0] offset,
                                 longint accepted, longint answered,
                                 logic [HPA_W-1:0] addr, logic [FAULT_W-1:0] fault);
      page_record record;
      int count;
      if (!pages.exists(key)) return "answer for a page that the bench never made";
      record = pages[key];
      if (fault != FAULT_NONE && addr != '0) return $sformatf("fault %0d with address %h, not 0", fault, addr);
      case (fault)
        FAULT_NONE: begin
          if (addr[OFFSET_W-1:0] != offset)
            return $sformatf("address %h keeps no page offset %h", addr, offset);
          foreach (record.fills[i]) begin
            if (usable(record.fills[i], accepted, answered)
                && record.fills[i].version.ppn == addr[HPA_W-1:OFFSET_W]) begin
              if (!write && record.fills[i].version.read) return "";
              if (write && record.fills[i].version.write && record.fills[i].version.dirty_both()) return "";
            end
          end
          return $sformatf("address %h: no fill live between %0d and %0d allows it (%s needs %s):%s",
                           addr, accepted, answered, write ? "write" : "read",
                           write ? "write and both leaves dirty" : "read", record.history());
        end
        FAULT_STAGE1, FAULT_STAGE2, FAULT_ABORT: begin
          foreach (record.fills[i]) begin
            if (record.fills[i].code == fault && record.fills[i].delivered > accepted
                && record.fills[i].delivered <= answered && record.fills[i].version.live(accepted, answered))
              return "";
          end
          return $sformatf("fault %0d: no walk of this page gave it between %0d and %0d:%s",
                           fault, accepted, answered, record.history());
        end
        FAULT_PERMISSION: begin
          foreach (record.fills[i]) begin
            if (usable(record.fills[i], accepted, answered)
                && (write ? !record.fills[i].version.write : !record.fills[i].version.read))
              return "";
          end
          return $sformatf("permission fault, but every live fill grants the %s:%s",
                           write ? "write" : "read", record.history());
        end
        FAULT_DIRTY: begin
          if (!write) return "dirty-update fault for a read";
          count = 0;
          foreach (miscompares[i]) begin
            if (miscompares[i].seen > record.episode_start && miscompares[i].seen <= answered
                && record.uses_address(miscompares[i].address))
              count++;
          end
          if (count > lowest_limit(record.episode_start, answered)) return "";
          return $sformatf("dirty-update fault after %0d miscompares with a retry limit of %0d",
                           count, lowest_limit(record.episode_start, answered));
        end
        FAULT_RESET: begin
          foreach (reset_start[i]) begin
            if (reset_start[i] <= answered && accepted <= reset_end[i]) return "";
          end
          return "reset fault with no core reset while the request was outstanding";
        end
        default: return $sformatf("fault code %0d is not defined", fault);
      endcase
    endfunction
  endclass

  // MICRO-TLB CONTENTS, FOR RUNS IN WHICH NO PORT EVER HOLDS MORE PAGES THAN IT HAS ENTRIES
  class utlb_model;
    translation entry [page_key_t];

    function void clear();
      entry.delete();
    endfunction

    function int size();
      return entry.num();
    endfunction

    function bit holds(page_key_t key);
      return entry.exists(key);
    endfunction

    function bit hit(page_key_t key, bit write);
      if (!entry.exists(key)) return 1'b0;
      if (write) return entry[key].write && entry[key].dirty_both();
      return entry[key].read;
    endfunction

    function void install(page_key_t key, translation version);
      entry[key] = version;
    endfunction

    function void invalidate(logic [INV_KIND_W-1:0] kind, logic [VMID_W-1:0] vmid,
                             logic [PASID_W-1:0] pasid, logic [VPN_W-1:0] vpn);
      page_key_t dropped[$];
      foreach (entry[key]) if (inv_matches(kind, vmid, pasid, vpn, key)) dropped.push_back(key);
      foreach (dropped[i]) entry.delete(dropped[i]);
    endfunction
  endclass

  // READ-DATA NETWORK
  class passthru_model;
    logic                  valid[$];
    logic [RDN_DATA_W-1:0] data[$];
    logic [RDN_TAG_W-1:0]  tag[$];
    bit                    held_known;
    logic [RDN_DATA_W-1:0] held;       // last valid beat, kept while valid is 0
    logic [RDN_DATA_W-1:0] maybe[$];   // beats near a core reset edge, which may reach the output without valid

    function new();
      held_known = 1'b0;
      held = '0;
    endfunction

    // The data registers are not reset, so the held beat survives a clear.
    function void clear();
      valid.delete();
      data.delete();
      tag.delete();
    endfunction

    // One entry per clk_core edge, oldest first
    function void push(logic in_valid, logic [RDN_DATA_W-1:0] in_data, logic [RDN_TAG_W-1:0] in_tag);
      valid.push_back(in_valid);
      data.push_back(in_data);
      tag.push_back(in_tag);
      if (valid.size() > PASSTHRU_CYCLES) begin
        void'(valid.pop_front());
        void'(data.pop_front());
        void'(tag.pop_front());
      end
    endfunction

    function void uncertain(logic in_valid, logic [RDN_DATA_W-1:0] in_data);
      if (in_valid === 1'b1) maybe.push_back(in_data);
    endfunction

    function void uncertain_pipe();
      foreach (valid[i]) uncertain(valid[i], data[i]);
    endfunction

    function string check_hold(logic [RDN_DATA_W-1:0] out_data);
      if (!held_known || out_data === held) return "";
      foreach (maybe[i]) begin
        if (out_data === maybe[i]) begin
          held = maybe[i];
          return "";
        end
      end
      return "data changes while valid is 0";
    endfunction

    // Checked before the push of the same edge: the output must be the input PASSTHRU_CYCLES edges earlier,
    // the tag in every cycle and the data with valid.
    function string check(logic out_valid, logic [RDN_DATA_W-1:0] out_data, logic [RDN_TAG_W-1:0] out_tag);
      if (valid.size() < PASSTHRU_CYCLES) return "";
      if (out_valid !== valid[0]) return $sformatf("valid %b, expected %b", out_valid, valid[0]);
      if (out_tag !== tag[0]) return $sformatf("tag %h, expected %h (valid %b)", out_tag, tag[0], out_valid);
      if (!out_valid) return check_hold(out_data);
      if (out_data !== data[0]) return "data differs from the input two cycles earlier";
      held = out_data;
      held_known = 1'b1;
      maybe.delete();
      return "";
    endfunction
  endclass

endpackage
