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
  queue_bytes[f->queue] += 4 + f->bytes.size();
  shaping.arrived(f);
}

void Scoreboard::cut(const FramePtr& f) { ports[f->in_port].rx_cut++; }

void Scoreboard::board_reset() {
  for (auto& [key, f] : outstanding) f->may_lose = true;
  epoch++;
  for (auto& p : ports) p = PortTally{};
  for (int q = 0; q < 32; q++) queue_in[q] = queue_out[q] = queue_bytes[q] = 0;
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
  shaping.frame(f->queue, t.start_ps, t.bytes.size());
  shaping.left(f, t.start_ps);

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
          shaping.left(skipped->second, t.start_ps);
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
    queue_bytes[f.queue] -= 4 + f.bytes.size();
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

// shaping monitor

namespace {

// the looser of two settings, in force while a change travels to the pins
QueueShape looser(const QueueShape& a, const QueueShape& b) {
  QueueShape s;
  s.enabled = a.enabled && b.enabled;
  s.rate_bps = std::max(a.rate_bps, b.rate_bps);
  s.cap_bytes = std::max(a.cap_bytes, b.cap_bytes);
  s.refill_bytes = std::max(a.refill_bytes, b.refill_bytes);
  return s;
}

double bytes_per_ps(double rate_bps) { return rate_bps / 8.0e12; }

// sorted, merged copy of a list of spans
template <typename S>
std::vector<S> merged(std::vector<S> spans) {
  std::sort(spans.begin(), spans.end(), [](const S& a, const S& b) { return a.from_ps < b.from_ps; });
  std::vector<S> out;
  for (auto& s : spans) {
    if (!out.empty() && s.from_ps <= out.back().until_ps) out.back().until_ps = std::max(out.back().until_ps, s.until_ps);
    else out.push_back(s);
  }
  return out;
}

}  // namespace

QueueShape ShapingMonitor::effective(const Queue& q) const { return q.changing ? looser(q.shape, q.next) : q.shape; }

void ShapingMonitor::write(uint16_t address, uint32_t data, uint64_t command_ps) {
  if (!layout.is_shaping || !layout.is_shaping(address)) return;
  image[address] = data;
  int queue;
  double level;
  if (layout.level_write && layout.level_write(address, data, queue, level)) set_level(queue, level, command_ps, unanswered_ps);
  for (int q = 0; q < 32; q++) {
    QueueShape s = layout.decode(image, q);
    s.rate_bps *= fault_rate_scale;
    set(q, s, command_ps, unanswered_ps);
  }
}

void ShapingMonitor::answered(uint64_t answer_ps) {
  for (auto& q : queues) {
    if (q.changing && q.settle_ps >= unanswered_ps) q.settle_ps = answer_ps + settle_ps;
    if (q.tighten && q.tighten_ps >= unanswered_ps) q.tighten_ps = answer_ps + settle_ps;
  }
}

void ShapingMonitor::set(int queue, const QueueShape& shape, uint64_t from_ps, uint64_t settled_ps) {
  Queue& q = queues[queue];
  settle(queue, from_ps);
  if (!q.changing && shape == q.shape) return;
  if (q.changing && shape == q.next) return;
  refill(q, from_ps);
  close_steady(q, from_ps);
  if (q.changing) q.shape = looser(q.shape, q.next);
  q.next = shape;
  q.changing = true;
  q.settle_ps = std::max(settled_ps, from_ps);
  if (!effective(q).enabled) q.checking = false;
}

// A lower LEVEL is applied once the write has reached the pins, with the credit of the time
// between and the bytes counted meanwhile, because frames chosen before the write may still
// leave. A higher one is applied at once.
void ShapingMonitor::set_level(int queue, double level, uint64_t from_ps, uint64_t settled_ps) {
  Queue& q = queues[queue];
  settle(queue, from_ps);
  refill(q, from_ps);
  q.written = true;
  q.written_level = level;
  q.written_ps = from_ps;
  if (!q.checking) return;
  QueueShape s = effective(q);
  double target = level + s.refill_bytes + frame_allowance;
  if (target >= q.level) {
    restart(q, target, from_ps);
    return;
  }
  q.tighten = true;
  q.tighten_ps = settled_ps;
  q.tighten_bytes = 0;
}

void ShapingMonitor::restart(Queue& q, double level, uint64_t now_ps) {
  q.level = level;
  q.level_ps = q.since_ps = now_ps;
  q.since_level = level;
  q.since_bytes = 0;
}

// The change reaches the pins. A queue that starts to be checked takes its level from a
// LEVEL write or a reset since it was last shaped (with the credit of the change's travel),
// keeps the level it had when it was last checked, or starts full.
void ShapingMonitor::settle(int queue, uint64_t now_ps) {
  Queue& q = queues[queue];
  if (q.tighten && now_ps >= q.tighten_ps && q.checking) {
    refill(q, q.tighten_ps);
    QueueShape s = effective(q);
    double target = q.written_level + s.refill_bytes + frame_allowance + bytes_per_ps(s.rate_bps) * static_cast<double>(q.tighten_ps - q.written_ps) + q.tighten_bytes;
    if (target < q.level) restart(q, target, q.tighten_ps);
    q.tighten = false;
  }
  if (!q.changing || now_ps < q.settle_ps) return;
  refill(q, q.settle_ps);
  q.shape = q.next;
  q.changing = false;
  if (!q.shape.enabled) {
    q.checking = false;
    return;
  }
  q.ever = true;
  q.steady_open = true;
  q.steady_from = q.settle_ps;
  if (q.checking) return;
  q.checking = true;
  q.tighten = false;
  double start;
  if (q.written)
    start = q.written_level + q.shape.refill_bytes + frame_allowance + bytes_per_ps(q.shape.rate_bps) * static_cast<double>(q.settle_ps - q.written_ps);
  else if (q.have_level)
    start = q.level;
  else
    start = depth(q.shape);
  q.written = false;
  q.have_level = true;
  restart(q, start, q.settle_ps);
}

void ShapingMonitor::refill(Queue& q, uint64_t now_ps) {
  if (!q.checking || now_ps <= q.level_ps) return;
  QueueShape s = effective(q);
  double full = depth(s), rate = bytes_per_ps(s.rate_bps);
  if (q.level >= full) {
    // full all along, so the interval of a later excess starts now
    restart(q, q.level, now_ps);
  } else if (rate > 0) {
    double full_at = static_cast<double>(q.level_ps) + (full - q.level) / rate;
    if (full_at <= static_cast<double>(now_ps)) restart(q, full, now_ps);
    else q.level += rate * static_cast<double>(now_ps - q.level_ps);
  }
  q.level_ps = now_ps;
}

// A core reset clears SHAPE and sweeps every level to 0.
void ShapingMonitor::board_reset(uint64_t from_ps, uint64_t release_ps) {
  if (layout.reset) layout.reset(image);
  for (int i = 0; i < 32; i++) {
    QueueShape s = layout.decode ? layout.decode(image, i) : QueueShape{};
    s.rate_bps *= fault_rate_scale;
    set(i, s, from_ps, release_ps + settle_ps);
    queues[i].written = true;
    queues[i].written_level = 0;
    queues[i].written_ps = release_ps;
  }
  for (int p = 0; p < 4; p++) block(p, from_ps, release_ps + settle_ps);
  departures_unknown(from_ps);
}

void ShapingMonitor::block(int port, uint64_t from_ps, uint64_t until_ps) { blocked[port].push_back({from_ps, until_ps, 0, 0, 0}); }

void ShapingMonitor::frame(int queue, uint64_t start_ps, size_t bytes) {
  if (queue < 0 || queue > 31) return;
  Queue& q = queues[queue];
  settle(queue, start_ps);
  double counted = static_cast<double>(bytes);
  if (q.ever || q.changing) q.starts.push_back({start_ps, counted});
  if (!q.checking) return;

  refill(q, start_ps);
  q.level -= counted;
  q.since_bytes += counted;
  if (q.tighten) q.tighten_bytes += counted;
  q.report.frames_checked++;
  q.report.least_margin = std::min(q.report.least_margin, q.level);
  if (q.level >= 0) return;
  QueueShape s = effective(q);
  double span_us = (start_ps - q.since_ps) * 1e-6;
  std::string held = q.since_level == depth(s) ? format("its cap %.0f + 2 x M %.0f + one frame %d", s.cap_bytes, s.refill_bytes, frame_allowance)
                                               : format("the %.0f bytes that its bucket held", q.since_level);
  if (q.since_level == depth(s) && transmit_extra)
    held += format(" + %.0f granted before", transmit_extra);
  fail("shape.upper", format("queue %d at the %s: %.0f bytes started in the %.3f us from %.3f to %.3f us, above %s + %.4f Mb/s x %.3f us = %.0f bytes", queue,
                             view.c_str(), q.since_bytes, span_us, q.since_ps * 1e-6, start_ps * 1e-6, held.c_str(), s.rate_bps * 1e-6, span_us,
                             q.since_level + bytes_per_ps(s.rate_bps) * static_cast<double>(start_ps - q.since_ps)));
  // count on from this frame, so that one excess is reported once
  restart(q, 0, start_ps);
}

// backlog: some frame of the queue that may not be lost has waited at least backlog_age_ps
// since its last byte arrived

void ShapingMonitor::arrived(const FramePtr& f) {
  if (f->queue < 0 || f->queue > 31 || f->kind != FrameKind::GOOD || f->may_lose) return;
  queues[f->queue].waiting[f->key] = f;
}

void ShapingMonitor::update_backlog(Queue& q, uint64_t now_ps) {
  if (q.backlogged) return;
  uint64_t earliest = UINT64_MAX;
  for (auto& [key, f] : q.waiting)
    if (!f->may_lose) earliest = std::min(earliest, f->end_ps + backlog_age_ps);
  earliest = std::max(earliest, q.backlog_from);
  if (earliest > now_ps) return;
  q.backlogged = true;
  q.backlog_from = earliest;
}

void ShapingMonitor::left(const FramePtr& f, uint64_t now_ps) {
  if (f->queue < 0 || f->queue > 31) return;
  Queue& q = queues[f->queue];
  bool tracked = q.ever || q.changing;
  if (tracked) update_backlog(q, now_ps);
  q.waiting.erase(f->key);
  if (!tracked || !q.backlogged) return;
  for (auto& [key, w] : q.waiting)
    if (!w->may_lose && w->end_ps + backlog_age_ps <= now_ps) return;
  q.backlog.push_back({q.backlog_from, now_ps, 0, 0, 0});
  q.backlogged = false;
  q.backlog_from = now_ps;
}

// frames were marked as possibly lost, so no backlog is assumed across this moment
void ShapingMonitor::departures_unknown(uint64_t now_ps) {
  for (auto& q : queues) {
    if (q.backlogged) q.backlog.push_back({q.backlog_from, now_ps, 0, 0, 0});
    q.backlogged = false;
    q.backlog_from = std::max(q.backlog_from, now_ps);
  }
}

void ShapingMonitor::close_steady(Queue& q, uint64_t now_ps) {
  if (!q.steady_open) return;
  if (now_ps > q.steady_from) q.steady.push_back({q.steady_from, now_ps, q.shape.rate_bps, q.shape.refill_bytes, q.shape.refill_period_ps});
  q.steady_open = false;
}

// every window of window_ps inside a span where the queue was backlogged, its setting steady
// and its port never blocked
void ShapingMonitor::check_lower(int queue, uint64_t now_ps) {
  Queue& q = queues[queue];
  if (q.exempt) return;
  std::vector<Span> spans;
  for (auto& b : q.backlog)
    for (auto& s : q.steady) {
      uint64_t from = std::max(b.from_ps, s.from_ps), until = std::min(b.until_ps, s.until_ps);
      if (until > from) spans.push_back({from, until, s.rate_bps, s.refill_bytes, s.refill_period_ps});
    }
  for (auto& block_span : merged(blocked[queue / 8])) {
    std::vector<Span> cut;
    for (auto& s : spans) {
      if (block_span.until_ps <= s.from_ps || block_span.from_ps >= s.until_ps) {
        cut.push_back(s);
        continue;
      }
      if (block_span.from_ps > s.from_ps) cut.push_back({s.from_ps, block_span.from_ps, s.rate_bps, s.refill_bytes, s.refill_period_ps});
      if (block_span.until_ps < s.until_ps) cut.push_back({block_span.until_ps, s.until_ps, s.rate_bps, s.refill_bytes, s.refill_period_ps});
    }
    spans = cut;
  }

  std::vector<uint64_t> times;
  std::vector<double> total{0};
  for (auto& [t, b] : q.starts) {
    times.push_back(t);
    total.push_back(total.back() + b);
  }
  // bytes of the frames that start in [from, until], or (from, until] when open
  auto bytes_in = [&](uint64_t from, uint64_t until, bool open) {
    size_t a = open ? std::upper_bound(times.begin(), times.end(), from) - times.begin() : std::lower_bound(times.begin(), times.end(), from) - times.begin();
    size_t b = std::upper_bound(times.begin(), times.end(), until) - times.begin();
    return b > a ? total[b] - total[a] : 0.0;
  };

  bool reported = false;
  for (auto& s : spans) {
    if (s.until_ps - s.from_ps < window_ps || s.rate_bps <= 0) continue;
    double expected = bytes_per_ps(s.rate_bps) * static_cast<double>(window_ps);
    double least = lower_share * expected - frame_allowance;
    if (s.refill_period_ps + wait_ps > promise_ps) least = expected - s.refill_bytes - bytes_per_ps(s.rate_bps) * wait_ps - frame_allowance;
    auto check = [&](uint64_t from, bool open) {
      double got = bytes_in(from, from + window_ps, open);
      q.report.windows_checked++;
      q.report.least_ratio = std::min(q.report.least_ratio, got / expected);
      if (got < least && !reported) {
        reported = true;
        fail("shape.lower", format("queue %d, backlogged with its port free: %.0f bytes started in the %.1f ms from %.3f us, below the %.0f bytes of %.4f Mb/s, less %s and one frame %d",
                                   queue, got, window_ps * 1e-9, from * 1e-6, least, s.rate_bps * 1e-6,
                                   least == lower_share * expected - frame_allowance ? "1%" : format("M and %.0f us of waiting", wait_ps * 1e-6).c_str(), frame_allowance));
      }
    };
    check(s.from_ps, false);
    for (size_t i = std::lower_bound(times.begin(), times.end(), s.from_ps) - times.begin(); i < times.size() && times[i] + window_ps <= s.until_ps; i++)
      check(times[i], true);
  }
  (void)now_ps;
}

void ShapingMonitor::finish(uint64_t now_ps) {
  for (int i = 0; i < 32; i++) {
    Queue& q = queues[i];
    settle(i, now_ps);
    if (!q.ever) continue;
    update_backlog(q, now_ps);
    if (q.backlogged) q.backlog.push_back({q.backlog_from, now_ps, 0, 0, 0});
    q.backlogged = false;
    close_steady(q, now_ps);
    check_lower(i, now_ps);
    const Report& r = q.report;
    std::printf("SHAPE %s queue=%d rate_mbps=%.4f cap=%.0f enabled=%d upper_frames=%llu least_margin_bytes=%.0f lower_windows=%llu least_ratio=%.4f%s\n", view.c_str(), i, q.shape.rate_bps * 1e-6,
                q.shape.cap_bytes, q.shape.enabled, static_cast<unsigned long long>(r.frames_checked), r.frames_checked ? r.least_margin : 0.0,
                static_cast<unsigned long long>(r.windows_checked), r.windows_checked ? r.least_ratio : 0.0, q.exempt ? " exempt" : "");
  }
}

}  // namespace tb
