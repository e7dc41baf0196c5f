// Reference model and egress checks
#include "reference.h"

#include <algorithm>

namespace tb {

uint64_t mac_of(const uint8_t* p) {
  uint64_t m = 0;
  for (int i = 0; i < 6; i++) m = (m << 8) | p[i];
  return m;
}

void put_mac(uint8_t* p, uint64_t mac) {
  for (int i = 0; i < 6; i++) p[i] = static_cast<uint8_t>(mac >> (40 - 8 * i));
}

// XOR of the 48 address bits taken nine at a time from the least significant end
int Classification::hash(uint64_t mac) {
  int h = 0;
  for (int i = 0; i < 6; i++) h ^= static_cast<int>((mac >> (9 * i)) & 0x1FF);
  return h;
}

bool Classification::hit(uint64_t mac, int* port) const {
  const Entry& e = table[hash(mac)];
  if (!e.valid || e.mac != mac) return false;
  if (port) *port = e.port;
  return true;
}

// egress port from the table or the ingress port's default, class from the VLAN priority,
// the DSCP of an untagged IPv4 or IPv6 frame, or the ingress port's default class
int Classification::classify(const std::vector<uint8_t>& bytes, int in_port) const {
  int port = default_port[in_port];
  hit(mac_of(bytes.data()), &port);

  int cls = default_class[in_port];
  int type = (bytes[12] << 8) | bytes[13];
  if (type == 0x8100) cls = pcp_class[bytes[14] >> 5];
  else if (type == 0x0800) cls = dscp_class[bytes[15] >> 2];
  else if (type == 0x86DD) cls = dscp_class[(((bytes[14] & 15) << 4) | (bytes[15] >> 4)) >> 2];
  return port * 8 + cls;
}

void Scoreboard::sent(const FramePtr& f) {
  if (f->start_ps < ignore_before_ps) return;
  PortTally& t = ports[f->in_port];
  switch (f->kind) {
    case FrameKind::GOOD: t.rx_good++; break;
    case FrameKind::BAD_FCS: t.rx_fcs++; break;
    case FrameKind::RUNT:
    case FrameKind::OVERSIZE: t.rx_length++; break;
    case FrameKind::RX_ERROR: t.rx_error++; break;
    case FrameKind::PAUSE: t.rx_pause++; break;
  }
  if (f->kind != FrameKind::GOOD || f->queue < 0) return;
  for (auto& span : rx_out[f->in_port])
    if (f->end_ps >= span.from_ps && f->start_ps <= span.until_ps) f->may_lose = f->lost_at_rx = true;
  if (skip_bytes_left[f->queue] > 0) {
    f->may_lose = true;
    skip_bytes_left[f->queue] -= static_cast<int64_t>(f->bytes.size()) + 4;
  }
  f->epoch = epoch;
  outstanding[f->key] = f;
  flows[{f->in_port, f->queue}].push_back(f->key);
  queue_in[f->queue]++;
}

void Scoreboard::cut(const FramePtr& f) { ports[f->in_port].rx_cut++; }

void Scoreboard::board_reset() {
  for (auto& [key, f] : outstanding) f->may_lose = true;
  epoch++;
  for (auto& p : ports) p = PortTally{};
  for (int q = 0; q < 32; q++) queue_in[q] = queue_out[q] = 0;
}

size_t Scoreboard::outstanding_count() const {
  size_t n = 0;
  for (auto& [key, f] : outstanding)
    if (!f->may_lose) n++;
  return n;
}

std::vector<FramePtr> Scoreboard::outstanding_in_queue(int queue) const {
  std::vector<FramePtr> list;
  for (auto& [flow, keys] : flows)
    if (flow.second == queue)
      for (uint64_t k : keys) {
        auto it = outstanding.find(k);
        if (it != outstanding.end()) list.push_back(it->second);
      }
  return list;
}

void Scoreboard::egress(TxFrame& t) {
  PortTally& tally = ports[t.port];
  if (fault_corrupt_byte && t.bytes.size() > 20) t.bytes[20] ^= 0x01;

  if (!t.preamble_ok) fail("egress.preamble", format("port %d frame without 7 preamble bytes and SFD", t.port));

  // the DUT's own pause frames
  if (t.bytes.size() >= 18 && mac_of(t.bytes.data()) == 0x0180C2000001ull && t.bytes[12] == 0x88 && t.bytes[13] == 0x08) {
    if (!t.fcs_ok || t.error) fail("egress.pause", format("port %d pause frame with a bad FCS", t.port));
    if (t.bytes.size() != 64) fail("egress.pause", format("port %d pause frame of %zu bytes", t.port, t.bytes.size()));
    int opcode = (t.bytes[14] << 8) | t.bytes[15];
    int quanta = (t.bytes[16] << 8) | t.bytes[17];
    if (opcode != 1) fail("egress.pause", format("port %d MAC control opcode 0x%04x", t.port, opcode));
    if (port_mac[t.port] && mac_of(t.bytes.data() + 6) != port_mac[t.port])
      fail("egress.pause", format("port %d pause source address %012llx", t.port, static_cast<unsigned long long>(mac_of(t.bytes.data() + 6))));
    if (quanta) tally.tx_pause++;
    else tally.tx_xon++;
    if (on_dut_pause) on_dut_pause(t.port, quanta, t.end_ps);
    return;
  }

  bool bad = !t.fcs_ok || t.error;
  bool tolerated = bad && t.start_ps < tolerate_bad_until_ps[t.port];
  if (bad) tally.tx_bad++;

  // which frame: the source address carries the ingress port and sequence number
  if (t.bytes.size() < 64 || t.bytes[6] != 0x02) {
    if (!tolerated) {
      std::string head;
      for (size_t i = 0; i < t.bytes.size() && i < 24; i++) head += format(" %02x", t.bytes[i]);
      fail("egress.unknown", format("port %d frame of %zu bytes (FCS %s, TX_ER %d) that was never sent:%s", t.port, t.bytes.size(), t.fcs_ok ? "good" : "bad", t.error, head.c_str()));
    }
    return;
  }
  uint64_t key = (static_cast<uint64_t>(t.bytes[7]) << 32) | (static_cast<uint64_t>(t.bytes[8]) << 24) | (t.bytes[9] << 16) | (t.bytes[10] << 8) | t.bytes[11];
  auto it = outstanding.find(key);
  if (it == outstanding.end()) {
    if (tolerated) return;
    if (done.count(key)) fail("egress.duplicate", format("port %d frame %llx delivered twice", t.port, static_cast<unsigned long long>(key)));
    else fail("egress.unknown", format("port %d frame %llx not expected (bad FCS %d)", t.port, static_cast<unsigned long long>(key), bad));
    return;
  }
  FramePtr f = it->second;

  // a frame cut by a reset: lost, and dequeued if it belongs to the current epoch
  if (tolerated) {
    lost_allowed++;
    if (f->epoch == epoch) queue_out[f->queue]++;
    auto& flow = flows[{f->in_port, f->queue}];
    flow.erase(std::remove(flow.begin(), flow.end(), key), flow.end());
    outstanding.erase(key);
    done.insert(key);
    return;
  }

  bool poison = f->poison_expected || (bad && t.error && poison_allowed[f->in_port] > 0);
  if (f->poison_expected) {
    check_victim(t, *f);
    if (t.error) tally.tx_fcs_expected++;
  } else if (poison) {
    poison_allowed[f->in_port]--;
    check_poison(t, *f);
    tally.tx_fcs_expected++;
  }

  if (bad && !f->may_corrupt && !poison)
    fail("egress.fcs", format("port %d frame %llx leaves with a bad FCS or TX_ER", t.port, static_cast<unsigned long long>(key)));
  if (f->epoch != epoch)
    fail("egress.stale", format("port %d frame %llx from before the board reset", t.port, static_cast<unsigned long long>(key)));

  int expected_queue = fault_wrong_queue ? (f->queue ^ 8) : f->queue;
  if (t.port != expected_queue / 8)
    fail("egress.port", format("frame %llx left port %d, expected queue %d", static_cast<unsigned long long>(key), t.port, expected_queue));
  if (t.bytes != f->bytes && !f->may_corrupt && !poison) {
    size_t i = 0;
    while (i < t.bytes.size() && i < f->bytes.size() && t.bytes[i] == f->bytes[i]) i++;
    fail("egress.data", format("port %d frame %llx differs at byte %zu of %zu (sent %zu)", t.port, static_cast<unsigned long long>(key), i, t.bytes.size(), f->bytes.size()));
  }
  if (bad && f->may_corrupt) {
    corrupted_allowed++;
    tally.tx_fcs_expected++;
  }

  // order within the flow from one ingress port into one queue
  auto& flow = flows[{f->in_port, f->queue}];
  if (std::find(flow.begin(), flow.end(), key) != flow.end()) {
    while (flow.front() != key) {
      auto skipped = outstanding.find(flow.front());
      if (skipped != outstanding.end()) {
        if (skipped->second->may_lose) {
          account_loss(*skipped->second);
          done.insert(flow.front());
          outstanding.erase(skipped);
        } else {
          fail("egress.order", format("queue %d: frame %llx from port %d left before %llx", f->queue, static_cast<unsigned long long>(key), f->in_port,
                                      static_cast<unsigned long long>(flow.front())));
        }
      }
      flow.pop_front();
    }
    flow.pop_front();
  }

  outstanding.erase(key);
  done.insert(key);
  delivered++;
  queue_out[f->queue]++;
  if (!bad) tally.tx_frames++;
  tally.tx_bytes += t.bytes.size();
  if (!tally.first_tx_ps) tally.first_tx_ps = t.start_ps;
  tally.last_tx_ps = t.end_ps;
  if (on_delivered) on_delivered(f, t);
}

// a frame lost on its way in was neither counted as received nor enqueued
void Scoreboard::account_loss(const Frame& f) {
  lost_allowed++;
  ports[f.in_port].lost++;
  if (f.lost_at_tx && f.epoch == epoch) {
    queue_out[f.queue]++;
    if (++transmit_lost[f.queue / 8] == max_transmit_loss + 1)
      fail("egress.lost", format("port %d lost more than %d frames to the transmit reset", f.queue / 8, max_transmit_loss));
  }
  if (f.lost_at_rx && f.epoch == epoch) {
    ports[f.in_port].rx_good--;
    queue_in[f.queue]--;
  }
}

// A transmit reset cuts the frame on the line and empties the transmit FIFO, so the oldest
// frames of every flow may be lost, up to a bound per egress port.
void Scoreboard::allow_transmit_loss(int per_port) {
  max_transmit_loss = per_port;
  for (auto& [flow, keys] : flows) {
    int marked = 0;
    for (uint64_t k : keys) {
      auto it = outstanding.find(k);
      if (it == outstanding.end() || it->second->may_lose) continue;
      it->second->may_lose = it->second->lost_at_tx = true;
      if (++marked == per_port) break;
    }
  }
}

// TX_ER must run from the first byte of the first poisoned egress beat to the frame's end,
// as the MAC ends a frame whose beat came with an error, and cover every byte that differs
// from the frame sent. The run starts less than one beat before the first differing byte.
void Scoreboard::check_poison(const TxFrame& t, const Frame& f) {
  int n = static_cast<int>(t.bytes.size());
  if (n != static_cast<int>(f.bytes.size()) || static_cast<int>(t.error_bytes.size()) != n) {
    fail("poison.length", format("poisoned frame %llx left port %d with %d bytes, sent %zu", static_cast<unsigned long long>(f.key), t.port, n, f.bytes.size()));
    return;
  }
  int first = -1, last = -1, differing = 0, first_differing = -1;
  for (int i = 0; i < n; i++)
    if (t.error_bytes[i]) {
      if (first < 0) first = i;
      last = i;
    }
  for (int i = first; i >= 0 && i <= last; i++)
    if (!t.error_bytes[i]) fail("poison.run", format("frame %llx: TX_ER drops at byte %d inside its run %d to %d", static_cast<unsigned long long>(f.key), i, first, last));
  if (last != n - 1)
    fail("poison.run", format("frame %llx: TX_ER ends at byte %d, before the frame's last byte %d", static_cast<unsigned long long>(f.key), last, n - 1));
  for (int i = 0; i < n; i++)
    if (t.bytes[i] != f.bytes[i]) {
      differing++;
      if (first_differing < 0) first_differing = i;
      if (i < first || i > last)
        fail("poison.data", format("frame %llx differs at byte %d, outside its TX_ER run %d to %d", static_cast<unsigned long long>(f.key), i, first, last));
    }
  if (first_differing >= 0 && first_differing - first >= 16)
    fail("poison.beat", format("frame %llx: TX_ER starts at byte %d, more than a beat before the first bad byte %d", static_cast<unsigned long long>(f.key), first, first_differing));
  // one input beat of 16 bytes lands in one or two stored beats
  poisoned.push_back({f.key, f.in_port, t.port, first, last, 1, 2, differing});
  Log::get().note(format("frame %llx from port %d left port %d with TX_ER on bytes %d to %d, %d bytes changed", static_cast<unsigned long long>(f.key), f.in_port, t.port,
                         first, last, differing));
}

// A frame whose receive FIFO beat took a double-bit error while bytes poison_from to
// poison_to were on the line. Its changed bytes lie in that one beat of 16 bytes. With the
// mark kept in the SDRAM controller it leaves with TX_ER from the stored beat that holds the
// first poisoned half to its end. With the mark lost the egress MAC's FCS check sends its last
// byte with TX_ER, and a frame whose error hit only check bits leaves intact and good. It
// never leaves with a changed byte and no TX_ER.
void Scoreboard::check_victim(const TxFrame& t, const Frame& f) {
  unsigned long long key = f.key;
  int n = static_cast<int>(t.bytes.size());
  if (n != static_cast<int>(f.bytes.size()) || static_cast<int>(t.error_bytes.size()) != n) {
    fail("poison.length", format("poisoned frame %llx left port %d with %d bytes, sent %zu", key, t.port, n, f.bytes.size()));
    return;
  }
  int first = -1, last = -1, differing = 0, first_differing = -1, last_differing = -1;
  for (int i = 0; i < n; i++) {
    if (t.error_bytes[i]) {
      if (first < 0) first = i;
      last = i;
    }
    if (t.bytes[i] != f.bytes[i]) {
      differing++;
      if (first_differing < 0) first_differing = i;
      last_differing = i;
    }
  }
  int side = t.port / 2;
  if (differing && (last_differing - first_differing >= 16 || first_differing < f.poison_from - 16 || last_differing > f.poison_to + 32))
    fail("poison.data", format("frame %llx differs at bytes %d to %d, outside one beat near the injection at bytes %d to %d", key, first_differing, last_differing,
                               f.poison_from, f.poison_to));
  if (!t.error) {
    if (differing || !t.fcs_ok)
      fail("poison.missing", format("frame %llx from port %d took an uncorrectable error and left port %d without TX_ER, FCS %s, %d bytes changed from byte %d", key,
                                    f.in_port, t.port, t.fcs_ok ? "good" : "bad", differing, first_differing));
    else
      victims_clean[side]++;
    return;
  }
  if (last != n - 1) fail("poison.run", format("frame %llx: TX_ER ends at byte %d, before the frame's last byte %d", key, last, n - 1));
  for (int i = first; i >= 0 && i <= last; i++)
    if (!t.error_bytes[i]) {
      fail("poison.run", format("frame %llx: TX_ER drops at byte %d inside its run %d to %d", key, i, first, last));
      break;
    }
  if (first == n - 1) {
    if (!differing || t.fcs_ok) fail("poison.run", format("frame %llx: TX_ER on its last byte only, with %d bytes changed and the FCS %s", key, differing, t.fcs_ok ? "good" : "bad"));
    victims_fcs[side]++;
  } else {
    if (first < f.poison_from - 32 || first > f.poison_to + 48)
      fail("poison.beat", format("frame %llx: TX_ER starts at byte %d, not at a beat near the injection at bytes %d to %d", key, first, f.poison_from, f.poison_to));
    if (differing && first_differing < first && t.fcs_ok)
      fail("poison.data", format("frame %llx: byte %d changed before its TX_ER run from byte %d, and the FCS is good", key, first_differing, first));
    victims_marked[side]++;
  }
  Log::get().note(format("poisoned frame %llx from port %d left port %d with TX_ER on bytes %d to %d, %d bytes changed from byte %d, FCS %s", key, f.in_port, t.port,
                         first, last, differing, first_differing, t.fcs_ok ? "good" : "bad"));
}

void Scoreboard::plan_skip(int queue, const FramePtr& victim, int segment_offset) {
  int64_t& skip_left = skip_bytes_left[queue];
  skip_left = 2048 - segment_offset;
  bool from_victim = false;
  for (auto& f : outstanding_in_queue(queue)) {
    from_victim |= f == victim;
    if (!from_victim || skip_left <= 0) continue;
    f->may_lose = true;
    skip_left -= static_cast<int64_t>(f->bytes.size()) + 4;
  }
}

void Scoreboard::final_check() {
  int reported = 0;
  for (auto& [key, f] : outstanding) {
    if (f->may_lose) {
      account_loss(*f);
      continue;
    }
    ports[f->in_port].lost++;
    if (reported++ < 5)
      fail("egress.lost", format("frame %llx from port %d to queue %d (%zu bytes) never left", static_cast<unsigned long long>(key), f->in_port, f->queue, f->bytes.size()));
  }
  if (reported > 5) fail("egress.lost", format("%d frames lost in all", reported));
}

}  // namespace tb
