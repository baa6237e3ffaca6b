// Top-level testbench
#include "Vtop.h"
#include "verilated.h"

#include "driver.h"
#include "link_health.h"
#include "mdio_phy.h"
#include "qspi_master.h"
#include "rgmii.h"
#include "sync_edges.h"
#include "transceiver.h"

#include <chrono>
#include <cstdarg>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>

#include "Vtop__Dpi.h"

// Reports of the bench's reset guards and first-cycle watches, passed on to
// the checks of the running case
namespace {
std::function<void(const char*, const char*)> guard_report;
std::function<void(const char*, double, int, int, int)> first_cycle_report;
std::function<void(const char*)> table_use_report;

struct TableUse {
    std::string table, where;
    int uses, reads, writes;
};
std::vector<TableUse> table_uses;
}  // namespace

void reset_guard_failed(const char* where, const char* what) {
    if (guard_report) guard_report(where, what);
}

void first_cycle_seen(const char* where, double started_ns, int offered, int accepted, int detail) {
    if (first_cycle_report) first_cycle_report(where, started_ns, offered, accepted, detail);
}

void table_use_failed(const char* what) {
    if (table_use_report) table_use_report(what);
}

void table_use_seen(const char* table, const char* where, int uses, int reads, int writes) {
    table_uses.push_back({table, where, uses, reads, writes});
}

namespace {

struct ExpectedFrame {
    int slot;
    int symbol;
    std::vector<uint8_t> bytes;
    bool optional = false;
    std::string outcome;
};

struct SymbolLatency {
    int port;
    int slot;
    int symbol;
    int last_sample;
    size_t frame;
    std::string outcome;
};

struct Results {
    static constexpr int PRINTED = 40;
    int passed = 0;
    int failed = 0;
    std::vector<std::string> errors;

    void check(bool good, const std::string& what) {
        if (good) {
            passed++;
        } else {
            failed++;
            if (failed <= PRINTED) std::printf("FAIL %s\n", what.c_str());
            if (failed == PRINTED) std::printf("further failures are counted but not printed\n");
        }
    }

    void error(const std::string& what) {
        errors.push_back(what);
        std::printf("ERROR %s\n", what.c_str());
    }
};

std::vector<uint8_t> from_hex(const std::string& text) {
    std::vector<uint8_t> bytes;
    for (size_t i = 0; i + 1 < text.size(); i += 2) bytes.push_back(std::stoi(text.substr(i, 2), nullptr, 16));
    return bytes;
}

std::string format(const char* pattern, ...) {
    char buffer[512];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(buffer, sizeof buffer, pattern, args);
    va_end(args);
    return buffer;
}

// Put a sequence number into a frame and refresh its FCS
std::vector<uint8_t> renumbered(std::vector<uint8_t> frame, int sequence) {
    if (frame.size() < 30) return frame;
    frame[22] = (sequence >> 8) & 0xFF;
    frame[23] = sequence & 0xFF;
    uint32_t crc = crc32(frame.data(), frame.size() - 4);
    for (int i = 0; i < 4; i++) frame[frame.size() - 4 + i] = (crc >> (8 * i)) & 0xFF;
    return frame;
}

// A window of time given as from:to in picoseconds
std::pair<double, double> window(const std::string& text) {
    auto colon = text.find(':');
    if (colon == std::string::npos) return {0.0, -1.0};
    return {std::stod(text.substr(0, colon)), std::stod(text.substr(colon + 1))};
}

// Header fields of an output frame, for failure messages
std::string header(const std::vector<uint8_t>& frame) {
    if (frame.size() < 26) return "too short for a header";
    const uint8_t* payload = frame.data() + 14;
    int target = (payload[2] << 8) | payload[3];
    return format("stream %d half %d frame %d slot %d symbol %d status 0x%02X sequence %d", payload[1] >> 4,
                  (payload[1] >> 3) & 1, target >> 6, (target >> 1) & 0x1F, payload[4], payload[7],
                  (payload[8] << 8) | payload[9]);
}

class CaseFiles {
public:
    explicit CaseFiles(std::string directory) : directory_(std::move(directory)) {}

    std::ifstream open(const std::string& name) {
        std::ifstream stream(directory_ + "/" + name);
        if (!stream) missing_.push_back(name);
        return stream;
    }

    std::map<std::string, std::string> settings() {
        std::map<std::string, std::string> values;
        auto stream = open("timeline.txt");
        std::string key, value;
        while (stream >> key >> value) values[key] = value;
        finished(stream, "timeline.txt");
        return values;
    }

    std::vector<uint16_t> words(const std::string& name) {
        std::ifstream stream(directory_ + "/" + name, std::ios::binary);
        if (!stream) {
            missing_.push_back(name);
            return {};
        }
        stream.seekg(0, std::ios::end);
        size_t size = stream.tellg();
        stream.seekg(0);
        std::vector<uint16_t> words(size / 2);
        stream.read(reinterpret_cast<char*>(words.data()), static_cast<std::streamsize>(words.size() * 2));
        return words;
    }

    // Note a file that stopped parsing before its end
    void finished(std::ifstream& stream, const std::string& name) {
        if (stream.is_open() && !stream.eof()) missing_.push_back(name + " (unparsed line)");
    }

    void unparsed(const std::string& name, const std::string& line) {
        missing_.push_back(name + " (unparsed line: " + line + ")");
    }

    const std::vector<std::string>& missing() const { return missing_; }

private:
    std::string directory_;
    std::vector<std::string> missing_;
};

// Calls back on every change of a reset probe
class ResetWatch : public Driver {
public:
    ResetWatch(const uint8_t& pin, std::function<void(Tick, bool)> changed) : pin_(pin), changed_(std::move(changed)) {}
    Tick next() const override { return NEVER; }
    void fire(Tick) override {}
    void observe(Tick now) override {
        if (pin_ != last_) changed_(now, pin_ != 0);
        last_ = pin_;
    }

private:
    const uint8_t& pin_;
    std::function<void(Tick, bool)> changed_;
    uint8_t last_ = 1;
};

// Samples both TX_CTL pins 2 ns after the first rising TXC edge once a
// release time is known
class FirstCycle : public Driver {
public:
    FirstCycle(const uint8_t& txc, const uint8_t& ctl0, const uint8_t& ctl1, const Tick& release,
               const Timebase& time, std::function<void(bool, Tick)> done)
        : txc_(txc), ctl0_(ctl0), ctl1_(ctl1), release_(release), time_(time), done_(std::move(done)) {}
    Tick next() const override { return sample_at_; }
    void fire(Tick now) override {
        if (now != sample_at_) return;
        sample_at_ = NEVER;
        done_(!ctl0_ && !ctl1_, now);
    }
    void observe(Tick now) override {
        if (!finished_ && release_ != NEVER && now > release_ && txc_ && !last_) {
            sample_at_ = now + time_.ps(2000.0);
            finished_ = true;
        }
        last_ = txc_;
    }

private:
    const uint8_t& txc_;
    const uint8_t& ctl0_;
    const uint8_t& ctl1_;
    const Tick& release_;
    const Timebase& time_;
    std::function<void(bool, Tick)> done_;
    Tick sample_at_ = NEVER;
    uint8_t last_ = 0;
    bool finished_ = false;
};

}  // namespace

int main(int argc, char** argv) {
    std::string directory;
    for (int i = 1; i < argc; i++)
        if (std::string(argv[i]).rfind("+case_dir=", 0) == 0) directory = std::string(argv[i]).substr(10);
    if (directory.empty()) {
        std::printf("top: no +case_dir= given\n");
        return 2;
    }

    // Read the case
    CaseFiles files(directory);
    auto settings = files.settings();
    std::string name = settings.count("case") ? settings["case"] : "unknown";
    auto number = [&](const std::string& key) {
        if (!settings.count(key)) {
            std::printf("top %s: timeline has no %s\n", name.c_str(), key.c_str());
            std::exit(2);
        }
        return std::stod(settings[key]);
    };
    std::printf("top %s: reading %s\n", name.c_str(), directory.c_str());

    std::vector<ExpectedFrame> expected[2];
    for (int port = 0; port < 2; port++) {
        auto stream = files.open(format("expected_port%d.txt", port));
        std::string line;
        while (std::getline(stream, line)) {
            std::stringstream fields(line);
            ExpectedFrame frame;
            std::string hex, mark;
            if (!(fields >> frame.slot >> frame.symbol >> hex)) {
                files.unparsed(format("expected_port%d.txt", port), line);
                continue;
            }
            fields >> mark;
            frame.optional = mark == "optional";
            if (mark == "taken" || mark == "refused") frame.outcome = mark;
            else if (!mark.empty() && !frame.optional) files.unparsed(format("expected_port%d.txt", port), line);
            frame.bytes = from_hex(hex);
            expected[port].push_back(frame);
        }
    }
    std::vector<SymbolLatency> symbols;
    {
        auto stream = files.open("symbols.txt");
        SymbolLatency symbol;
        while (stream >> symbol.port >> symbol.slot >> symbol.symbol >> symbol.last_sample >> symbol.frame >>
               symbol.outcome)
            symbols.push_back(symbol);
        files.finished(stream, "symbols.txt");
    }
    auto lanes_l = files.words("lanes_l.bin");
    auto lanes_r = files.words("lanes_r.bin");

    // Build the design with the eye window and a fixed seed for the delay model
    std::vector<std::string> arguments(argv, argv + argc);
    arguments.push_back("+eye=" + (settings.count("eye") ? settings["eye"] : std::string("40:100")));
    if (settings.count("plusargs")) {
        std::stringstream list(settings["plusargs"]);
        std::string item;
        while (std::getline(list, item, ',')) arguments.push_back(item);
    }
    std::vector<const char*> pointers;
    for (auto& argument : arguments) pointers.push_back(argument.c_str());
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(static_cast<int>(pointers.size()), pointers.data());
    context->randSeed(1);
    auto top = std::make_unique<Vtop>(context.get());

    Timebase time;
    time.ticks_per_ps = std::pow(10.0, -12 - context->timeprecision());
    std::printf("top %s: time precision 1e%d s\n", name.c_str(), context->timeprecision());

    // Board clocks, reset and slot sync
    std::vector<std::unique_ptr<Driver>> drivers;
    auto reference = new ClockSource(top->ref_clk, 30.72e6, 0.0, time);
    if (settings.count("ref_stop")) {
        auto [from, to] = window(settings["ref_stop"]);
        reference->stop(time.ps(from), time.ps(to));
        std::printf("top %s: ref_clk stopped from %.3f to %.3f us\n", name.c_str(), from / 1e6, to / 1e6);
    }
    drivers.emplace_back(reference);
    drivers.emplace_back(new ClockSource(top->osc_clk, 25e6, 20.0, time, 7000.0));
    auto reset = new PinSchedule(top->rst_n, 0);
    reset->add(time.ps(number("rst_release_ps")), 1);
    if (settings.count("board_reset")) {
        auto [from, to] = window(settings["board_reset"]);
        reset->add(time.ps(from), 0);
        reset->add(time.ps(to), 1);
        std::printf("top %s: rst_n low from %.3f to %.3f us\n", name.c_str(), from / 1e6, to / 1e6);
    }
    drivers.emplace_back(reset);

    double first_sync = number("first_sync_ps");
    double slot_ps = number("slot_ps");
    int timer_slots = static_cast<int>(number("timer_slots"));
    auto sync = new PinSchedule(top->slot_sync, 0);
    int moved_edge = settings.count("sync_at_release") ? static_cast<int>(number("sync_at_release")) : -1;
    auto [step_edge, step_ps] = settings.count("sync_step") ? window(settings["sync_step"]) : std::make_pair(-1.0, 0.0);
    // Take every edge from the case's list where it places them off the grid
    if (settings.count("sync_edges")) {
        int listed = add_listed_edges(*sync, directory + "/" + settings["sync_edges"], time);
        std::printf("top %s: %d slot_sync edges listed in %s\n", name.c_str(), listed, settings["sync_edges"].c_str());
        if (listed != timer_slots + 3) files.unparsed(settings["sync_edges"], format("%d edges", listed));
    }
    for (int k = 0; k < timer_slots + 3 && !settings.count("sync_edges"); k++) {
        if (k == moved_edge) continue;
        double edge = first_sync + k * slot_ps - (step_edge >= 0 && k >= step_edge ? step_ps : 0.0);
        sync->add(time.ps(edge), 1);
        sync->add(time.ps(edge + 100000.0), 0);
    }
    drivers.emplace_back(sync);

    // Step the board's time base forward, or add one glitch edge
    if (step_edge >= 0)
        std::printf("top %s: slot_sync steps %.1f us forward at edge %.0f\n", name.c_str(), step_ps / 1e6, step_edge);
    if (settings.count("sync_glitch")) {
        double glitch = number("sync_glitch");
        sync->add(time.ps(glitch), 1);
        sync->add(time.ps(glitch + 100000.0), 0);
        std::printf("top %s: slot_sync glitch at %.3f us\n", name.c_str(), glitch / 1e6);
    }

    // Transceiver links and their SPI ports
    TransceiverLink* links[2];
    for (int side = 0; side < 2; side++) {
        std::string key = side ? "link_r_" : "link_l_";
        LinkSettings link;
        link.ppm = number(key + "ppm");
        link.wander_ps = number(key + "wander_ps");
        link.wander_period_ps = number(key + "wander_period_ps");
        link.delay_ps = number(key + "delay_ps");
        std::stringstream skew(settings[key + "skew"]);
        std::string item;
        for (int lane = 0; lane < LANES && std::getline(skew, item, ','); lane++) link.skew_bits[lane] = std::stoi(item);

        // Place each lane's eye against its delay line, and corrupt frame-lane words
        std::string problem = link_health::read_side(settings, key, side, link);
        if (!problem.empty()) {
            std::printf("top %s: %s\ntop %s: 0 passed, 1 failed\n", name.c_str(), problem.c_str(), name.c_str());
            return 1;
        }
        if (link.eye_model)
            std::printf("top %s: link %c lanes modelled against their delay lines, %zu frame-lane errors\n",
                        name.c_str(), side ? 'R' : 'L', link.frame_errors.size());
        double anchor = first_sync + link.delay_ps;
        if (side == 0)
            links[0] = new TransceiverLink("link L", top->link_l_clk, top->link_l_frame, top->link_l_data,
                                           top->trx_l_rst_n, link, time, anchor, lanes_l);
        else
            links[1] = new TransceiverLink("link R", top->link_r_clk, top->link_r_frame, top->link_r_data,
                                           top->trx_r_rst_n, link, time, anchor, lanes_r);
        drivers.emplace_back(links[side]);

        // Follow a step of the board's time base
        if (settings.count("link_step")) {
            auto [from, skip] = window(settings["link_step"]);
            links[side]->add_step(static_cast<int64_t>(from), static_cast<int64_t>(skip));
        }

        // Follow several steps of the board's time base
        if (settings.count("link_steps")) {
            int steps = add_link_steps(*links[side], settings["link_steps"]);
            std::printf("top %s: link %c follows %d steps of the time base\n", name.c_str(), side ? 'R' : 'L', steps);
            if (steps < 1) files.unparsed("timeline.txt", "link_steps " + settings["link_steps"]);
        }

        // Stop the forwarded clock for a while
        std::string outage = side ? "outage_r" : "outage_l";
        if (settings.count(outage)) {
            auto [from, to] = window(settings[outage]);
            links[side]->add_outage(time.ps(from), time.ps(to));
            std::printf("top %s: link %c clock stopped from %.3f to %.3f us\n", name.c_str(), side ? 'R' : 'L',
                        from / 1e6, to / 1e6);
        }
    }
    TransceiverSpi* spis[2] = {
        new TransceiverSpi("trx L spi", top->trx_l_sclk, top->trx_l_mosi, top->trx_l_cs_n, top->trx_l_miso,
                           *links[0], time),
        new TransceiverSpi("trx R spi", top->trx_r_sclk, top->trx_r_mosi, top->trx_r_cs_n, top->trx_r_miso,
                           *links[1], time)};
    drivers.emplace_back(spis[0]);
    drivers.emplace_back(spis[1]);

    // DU side of both RGMII ports
    RgmiiPhy* phys[2] = {
        new RgmiiPhy("phy 0", top->rgmii0_rxc, top->rgmii0_rx_ctl, top->rgmii0_rxd, top->phy0_rst_n,
                     number("phy0_ppm"), time),
        new RgmiiPhy("phy 1", top->rgmii1_rxc, top->rgmii1_rx_ctl, top->rgmii1_rxd, top->phy1_rst_n,
                     number("phy1_ppm"), time)};
    drivers.emplace_back(phys[0]);
    drivers.emplace_back(phys[1]);
    if (settings.count("phy0_down_ps"))
        phys[0]->link_down_from(time.ps(number("phy0_down_ps")),
                                settings.count("phy0_up_ps") ? time.ps(number("phy0_up_ps")) : NEVER);
    if (settings.count("phy0_no_clock")) {
        phys[0]->stop_clock();
        std::printf("top %s: phy 0 drives no RXC\n", name.c_str());
    }
    Tick rxc_back = NEVER;
    if (settings.count("phy0_clock_stop")) {
        auto [from, to] = window(settings["phy0_clock_stop"]);
        phys[0]->stop_clock(time.ps(from), time.ps(to));
        rxc_back = time.ps(to);
        std::printf("top %s: phy 0 RXC stopped from %.3f to %.3f us, %.3f us\n", name.c_str(), from / 1e6,
                    to / 1e6, (to - from) / 1e6);
    }

    // Each DU frame may name one byte that carries RX_ER
    int du_frames = 0;
    {
        auto stream = files.open("du_frames.txt");
        std::string line;
        while (std::getline(stream, line)) {
            std::stringstream fields(line);
            double start;
            int port;
            std::string hex;
            int error_byte = -1;
            if (!(fields >> start >> port >> hex)) {
                files.unparsed("du_frames.txt", line);
                continue;
            }
            fields >> error_byte;
            phys[port & 1]->send(time.ps(start), from_hex(hex), error_byte);
            du_frames++;
        }
    }

    // Both PHYs on the shared MDIO line, each answering only while out of reset
    auto mdio = new MdioBus(top->mdio, top->mdio__out, top->mdio__en, top->mdc, time);
    {
        std::stringstream list(settings.count("mdio_phys") ? settings["mdio_phys"] : "");
        std::string item;
        const uint8_t* resets[2] = {&top->phy0_rst_n, &top->phy1_rst_n};
        for (int port = 0; port < 2 && std::getline(list, item, ','); port++)
            mdio->add_phy(format("phy %d", port), std::stoi(item), *resets[port]);
    }
    drivers.emplace_back(mdio);
    std::vector<MdioTransaction> mdio_expected;
    {
        auto stream = files.open("mdio_expected.txt");
        std::string line;
        while (std::getline(stream, line)) {
            std::stringstream fields(line);
            std::string kind, value;
            MdioTransaction transaction{};
            if (!(fields >> kind >> transaction.phy >> transaction.address >> value) ||
                (kind != "read" && kind != "write")) {
                files.unparsed("mdio_expected.txt", line);
                continue;
            }
            transaction.read = kind == "read";
            transaction.value = static_cast<uint16_t>(std::stoul(value, nullptr, 16));
            mdio_expected.push_back(transaction);
        }
    }

    // Transactions that each transceiver must see, where the case lists them
    std::vector<std::pair<int, SpiTransaction>> spi_expected;
    if (settings.count("spi_expected")) {
        auto stream = files.open(settings["spi_expected"]);
        std::string line;
        while (std::getline(stream, line)) {
            std::stringstream fields(line);
            std::string side, kind, address, value;
            if (!(fields >> side >> kind >> address >> value) || (side != "L" && side != "R") ||
                (kind != "read" && kind != "write")) {
                files.unparsed(settings["spi_expected"], line);
                continue;
            }
            SpiTransaction transaction{kind == "read", static_cast<int>(std::stoul(address, nullptr, 16)),
                                       static_cast<int>(std::stoul(value, nullptr, 16)), 24, 0};
            spi_expected.push_back({side == "R", transaction});
        }
    }

    // Hold the solver's done event in the windows of the case
    auto hold = new PinSchedule(top->hold_done, 0);
    if (settings.count("hold_done")) {
        std::stringstream list(settings["hold_done"]);
        std::string item;
        while (std::getline(list, item, ',')) {
            auto [from, to] = window(item);
            hold->add(time.ps(from), 1);
            hold->add(time.ps(to), 0);
        }
    }
    drivers.emplace_back(hold);

    // Note every message that control accepts
    std::vector<Tick> accepted_at;
    drivers.emplace_back(new ResetWatch(top->probe_accepted, [&](Tick now, bool rising) {
        if (rising) accepted_at.push_back(now);
    }));

    // Note control's fetch of each register, and the first copy of the rx0
    // counter bank after RXC returns
    std::map<uint32_t, Tick> fetched_at;
    Tick late_copy = NEVER, late_copy_fetch = NEVER;
    uint32_t late_copy_read = settings.count("late_copy_read") ? std::stoul(settings["late_copy_read"], nullptr, 16) : 0;
    drivers.emplace_back(new ResetWatch(top->probe_read_request, [&](Tick now, bool rising) {
        if (rising) fetched_at[4u * top->probe_read_addr] = now;
    }));
    drivers.emplace_back(new ResetWatch(top->probe_rx0_copy, [&](Tick now, bool rising) {
        if (!rising || now < rxc_back || late_copy != NEVER) return;
        late_copy = now;
        if (fetched_at.count(late_copy_read)) late_copy_fetch = fetched_at[late_copy_read];
    }));

    // Hold channel 1's framer ready low in the window of the case
    auto hold_ready1 = new PinSchedule(top->hold_ready1, 0);
    if (settings.count("hold_ready1")) {
        auto [from, to] = window(settings["hold_ready1"]);
        hold_ready1->add(time.ps(from), 1);
        hold_ready1->add(time.ps(to), 0);
        std::printf("top %s: channel 1 ready held low from %.3f to %.3f us\n", name.c_str(), from / 1e6, to / 1e6);
    }
    drivers.emplace_back(hold_ready1);

    // Note the first reorder overrun, and read IRQ_STATUS 6 us after it
    Tick overrun_at = NEVER, overrun_read = NEVER;
    drivers.emplace_back(new ResetWatch(top->probe_overrun, [&](Tick now, bool rising) {
        if (!rising || overrun_at != NEVER) return;
        overrun_at = now;
        overrun_read = now + time.ps(6e6);
        std::printf("top %s: reorder overrun at %.3f us\n", name.c_str(), time.to_us(now));
    }));

    // Take the first message accepted after a given time, and then the next
    // tag write of a message on control's table bus
    Tick accept_arm = NEVER, accepted_armed = NEVER, tag_written = NEVER;
    bool held_write = false;
    drivers.emplace_back(new ResetWatch(top->probe_accepted, [&](Tick now, bool rising) {
        if (rising && now >= accept_arm && accepted_armed == NEVER) accepted_armed = now;
    }));
    drivers.emplace_back(new ResetWatch(top->probe_tag_write, [&](Tick now, bool rising) {
        if (!rising || accepted_armed == NEVER || tag_written != NEVER) return;
        tag_written = now;
        std::printf("top %s: message tag on the table bus at %.3f us\n", name.c_str(), time.to_us(now));
    }));

    // Outcome of a first-cycle transfer that the specification leaves free,
    // which selects the frames and reads marked with it
    std::string outcome;

    // Frame checks against the model
    Results results;
    size_t received[2] = {0, 0};
    size_t next_expected[2] = {0, 0};
    int wire_count[2] = {0, 0};
    Tick tx_reset_at = 0;
    std::vector<Tick> matched_end[2] = {std::vector<Tick>(expected[0].size(), 0),
                                        std::vector<Tick>(expected[1].size(), 0)};
    std::vector<std::pair<Tick, size_t>> wire[2];
    std::vector<CapturedFrame> deferred;
    std::vector<int> deferred_sequence;
    Tick last_frame = 0;
    Tick frame_last[2] = {0, 0};
    bool renumber = settings.count("renumber") || settings.count("reset_domain") || settings.count("failover");
    bool failover = settings.count("failover") > 0;
    bool failback = settings.count("failback_ps") > 0;
    bool power_on = settings.count("failover_power_on") > 0;
    std::vector<CapturedFrame> held[2];
    std::vector<int> held_sequence[2];
    auto [cut_from, cut_to] = settings.count("cut_window") ? window(settings["cut_window"]) : std::make_pair(0.0, -1.0);
    int optional_seen = 0, optional_skipped = 0;
    std::ofstream captures[2] = {std::ofstream(directory + "/received_port0.txt"),
                                 std::ofstream(directory + "/received_port1.txt")};

    // Compare one frame with the frame the model expects
    auto compare = [&](const CapturedFrame& frame, const std::vector<uint8_t>& want, size_t index) {
        std::string problem;
        if (!frame.preamble_ok) problem += " bad preamble or start delimiter;";
        if (frame.error) problem += " TX_ER asserted;";
        if (index > 0 && frame.gap_before < 12) problem += format(" gap of %d bytes;", frame.gap_before);
        if (!fcs_good(frame.bytes)) problem += " bad FCS;";
        if (frame.bytes != want) {
            size_t first = 0;
            while (first < frame.bytes.size() && first < want.size() && frame.bytes[first] == want[first]) first++;
            problem += format(" %zu bytes against %zu expected, first difference at byte %zu", frame.bytes.size(),
                              want.size(), first);
            if (first < frame.bytes.size() && first < want.size())
                problem += format(" (0x%02X, expected 0x%02X)", frame.bytes[first], want[first]);
            problem += format("; seen %s; expected %s;", header(frame.bytes).c_str(), header(want).c_str());
        }
        return problem;
    };

    auto deliver = [&](const CapturedFrame& frame) {
        int port = frame.port;
        size_t index = received[port]++;
        int sequence = wire_count[port];
        if (frame.start >= tx_reset_at) wire_count[port]++;

        // Keep every captured frame for later study
        captures[port] << index << ' ' << time.to_us(frame.end) << ' ';
        for (uint8_t byte : frame.bytes) captures[port] << format("%02x", byte);
        captures[port] << '\n';
        wire[port].push_back({frame.start, frame.bytes.size() + 8 + 12});
        last_frame = frame.end;
        frame_last[port] = frame.end;

        // Accept a frame cut short with TX_ER by a reset, if it started before the reset
        double start_ps = time.to_ps(frame.start);
        if (frame.error && start_ps >= cut_from && start_ps <= cut_to) {
            std::printf("top %s: port %d frame cut with TX_ER at %.3f us, as the reset requires\n", name.c_str(),
                        port, time.to_us(frame.end));
            results.check(true, "");
            return;
        }

        // Compare both ports at the end when the output moves back to port 0
        if (failback) {
            held[port].push_back(frame);
            held_sequence[port].push_back(sequence);
            return;
        }

        // Compare port 1 after a failover once port 0 has finished
        if (failover && port == 1) {
            deferred.push_back(frame);
            deferred_sequence.push_back(sequence);
            return;
        }

        // Pass over frames of affected slots that never left
        auto& list = expected[port];
        auto want_of = [&](size_t n) { return renumber ? renumbered(list[n].bytes, sequence) : list[n].bytes; };
        auto other_outcome = [&](size_t n) { return !list[n].outcome.empty() && list[n].outcome != outcome; };
        while (next_expected[port] < list.size() && (other_outcome(next_expected[port]) ||
               (list[next_expected[port]].optional && want_of(next_expected[port]) != frame.bytes))) {
            next_expected[port]++;
            optional_skipped++;
        }
        size_t n = next_expected[port];
        if (n >= list.size()) {
            results.check(false, format("port %d frame %zu: unexpected frame of %zu bytes at %.3f us, %s", port, index,
                                        frame.bytes.size(), time.to_us(frame.end), header(frame.bytes).c_str()));
            return;
        }
        next_expected[port]++;
        if (list[n].optional) optional_seen++;
        std::string where = format("port %d frame %zu (timer slot %d symbol %d) at %.3f us", port, n, list[n].slot,
                                   list[n].symbol, time.to_us(frame.end));
        std::string problem = compare(frame, want_of(n), index);
        if (problem.empty()) {
            std::printf("top %s: %s matches\n", name.c_str(), where.c_str());
            matched_end[port][n] = frame.end;
        }
        results.check(problem.empty(), where + ":" + problem);
    };
    RgmiiMonitor* monitors[2] = {
        new RgmiiMonitor(0, top->rgmii0_txc, top->rgmii0_tx_ctl, top->rgmii0_txd, time, deliver),
        new RgmiiMonitor(1, top->rgmii1_txc, top->rgmii1_tx_ctl, top->rgmii1_txd, time, deliver)};
    drivers.emplace_back(monitors[0]);
    drivers.emplace_back(monitors[1]);

    // Note when port 0's loss clears after its link returns, and when
    // channel 0 is switched back to port 0 after the FAILOVER_CTRL write
    Tick port0_cleared = NEVER, switched_back = NEVER, offered_back = NEVER;
    if (failback) {
        Tick up = time.ps(number("phy0_up_ps"));
        Tick written = time.ps(number("failback_ps"));
        drivers.emplace_back(new ResetWatch(top->probe_port0_lost, [&, up](Tick now, bool rising) {
            if (!rising && now >= up && port0_cleared == NEVER) port0_cleared = now;
        }));
        drivers.emplace_back(new ResetWatch(top->probe_selected_port, [&, written](Tick now, bool rising) {
            if (!rising && now >= written && switched_back == NEVER) switched_back = now;
        }));
        drivers.emplace_back(new ResetWatch(top->probe_port0_beat, [&](Tick now, bool rising) {
            if (rising && switched_back != NEVER && offered_back == NEVER) offered_back = now;
        }));
    }

    // Watch the domain resets for the first-cycle checks
    Tick reset_after = settings.count("reset_ps") ? time.ps(number("reset_ps")) : NEVER;
    std::string reset_domain = settings.count("reset_domain") ? settings["reset_domain"] : "";
    Tick release_rx0 = NEVER, release_tx = NEVER;
    std::vector<uint8_t> release_frame;
    if (settings.count("release_frame_rx0")) release_frame = from_hex(settings["release_frame_rx0"]);
    drivers.emplace_back(new ResetWatch(top->probe_rst_rx0, [&](Tick now, bool rising) {
        if (rising || now < reset_after || release_rx0 != NEVER) return;
        release_rx0 = now;
        std::printf("top %s: rx0 leaves reset at %.3f us\n", name.c_str(), time.to_us(now));
        if (!release_frame.empty()) phys[0]->send_first(now, release_frame);
    }));
    drivers.emplace_back(new ResetWatch(top->probe_rst_tx, [&](Tick now, bool rising) {
        if (now < reset_after) return;
        if (rising) {
            wire_count[0] = wire_count[1] = 0;
            tx_reset_at = now;
            return;
        }
        if (release_tx == NEVER) release_tx = now;
    }));
    int first_cycle_checks = 0;
    auto tx_first = new FirstCycle(top->rgmii0_txc, top->rgmii0_tx_ctl, top->rgmii1_tx_ctl, release_tx, time,
                                   [&](bool idle, Tick at) {
                                       first_cycle_checks++;
                                       std::printf("top %s: TX_CTL %s in the first cycle after the tx reset, "
                                                   "%.3f us\n", name.c_str(), idle ? "low" : "HIGH",
                                                   time.to_us(at));
                                       results.check(idle, "TX_CTL high in the first cycle after the tx reset");
                                   });
    drivers.emplace_back(tx_first);

    // Fail on every reset guard that fires
    int guard_failures = 0;
    guard_report = [&](const char* where, const char* what) {
        guard_failures++;
        results.check(false, format("reset guard %s at %.3f us: %s", where, time.to_us(context->time()), what));
    };

    // Fail on every table bank or weights entry written while a slot reads it
    int table_use_failures = 0;
    table_use_report = [&](const char* what) {
        table_use_failures++;
        results.check(false, format("table use: %s", what));
    };

    // Keep each domain's first cycle after a reset
    struct FirstCycleReport {
        std::string where;
        bool offered;
        bool accepted;
        int detail;
        Tick at;
    };
    std::vector<FirstCycleReport> first_cycles;
    std::string first_path = settings.count("first_cycle_path") ? settings["first_cycle_path"] : "";
    std::string first_taken = settings.count("first_cycle_taken") ? settings["first_cycle_taken"] : "0";
    first_cycle_report = [&](const char* where, double started_ns, int offered, int accepted, int detail) {
        Tick at = time.ps(started_ns * 1000.0);
        first_cycles.push_back({where, offered != 0, accepted != 0, detail, at});
        if (at < reset_after) return;
        std::printf("top %s: first cycle of %s at %.3f us, transfer %s, %s, detail 0x%X\n", name.c_str(), where,
                    time.to_us(at), offered ? "offered" : "not offered", accepted ? "taken" : "not taken", detail);

        // Take the outcome that the specification leaves free from the first report
        if (first_taken == "either" && outcome.empty() && !first_path.empty() &&
            std::string(where).find(first_path) != std::string::npos)
            outcome = accepted ? "taken" : "refused";
    };

    // Start the register program in control's first cycle after its reset
    Tick release_control = NEVER;
    drivers.emplace_back(new ResetWatch(top->probe_rst_control, [&](Tick now, bool rising) {
        if (rising || now < reset_after || release_control != NEVER) return;
        release_control = now;
        std::printf("top %s: control leaves reset at %.3f us\n", name.c_str(), time.to_us(now));
    }));

    // Raise slot_sync in the datapath's first cycle, in place of the slot
    // edge that follows within two cycles
    Tick release_datapath = NEVER;
    drivers.emplace_back(new ResetWatch(top->probe_rst_datapath, [&](Tick now, bool rising) {
        if (rising || now < reset_after || release_datapath != NEVER) return;
        release_datapath = now;
        std::printf("top %s: datapath leaves reset at %.3f us\n", name.c_str(), time.to_us(now));
        if (moved_edge < 0) return;
        double nominal = first_sync + moved_edge * slot_ps;
        double early = nominal - time.to_ps(now);
        std::printf("top %s: slot_sync edge %d raised %.3f ns early, in the first datapath cycle\n", name.c_str(),
                    moved_edge, early / 1e3);
        if (early < -1000.0 || early > 16000.0)
            results.error(format("the datapath left reset %.3f ns before slot edge %d, not within 16 ns before it",
                                 early / 1e3, moved_edge));
        sync->add(now, 1);
        sync->add(now + time.ps(100000.0), 0);
    }));

    // Start a frame on port 1 in the first receive cycle after its reset
    Tick release_rx1 = NEVER;
    std::vector<uint8_t> release_frame_rx1;
    if (settings.count("release_frame_rx1")) release_frame_rx1 = from_hex(settings["release_frame_rx1"]);
    drivers.emplace_back(new ResetWatch(top->probe_rst_rx1, [&](Tick now, bool rising) {
        if (rising || now < reset_after || release_rx1 != NEVER) return;
        release_rx1 = now;
        std::printf("top %s: rx1 leaves reset at %.3f us\n", name.c_str(), time.to_us(now));
        if (!release_frame_rx1.empty()) phys[1]->send_first(now, release_frame_rx1);
    }));

    // Count the table writes of control while the datapath is in reset
    uint32_t writes_at_reset = 0;
    int64_t writes_in_reset = -1;
    if (settings.count("copy_reset"))
        drivers.emplace_back(new ResetWatch(top->probe_rst_datapath, [&](Tick now, bool rising) {
            if (now < reset_after) return;
            if (rising) {
                writes_at_reset = top->probe_table_writes;
                std::printf("top %s: datapath enters reset at %.3f us\n", name.c_str(), time.to_us(now));
            } else if (writes_in_reset < 0) {
                writes_in_reset = top->probe_table_writes - writes_at_reset;
                std::printf("top %s: %lld table writes while the datapath was in reset, up to %.3f us\n", name.c_str(),
                            static_cast<long long>(writes_in_reset), time.to_us(now));
            }
        }));

    // Note when each link domain leaves reset
    for (int side = 0; side < 2; side++)
        drivers.emplace_back(new ResetWatch(side ? top->probe_rst_link_r : top->probe_rst_link_l,
                                            [&, side](Tick now, bool rising) {
            if (!rising && now >= reset_after)
                std::printf("top %s: link %c leaves reset at %.3f us\n", name.c_str(), side ? 'R' : 'L',
                            time.to_us(now));
        }));

    // Follow the delay line taps, and note each link domain's release from the case's reset on
    link_health::Watch link_watch(links, settings.count("eye_model") > 0);
    for (int side = 0; side < 2; side++)
        drivers.emplace_back(new ResetWatch(side ? top->probe_rst_link_r : top->probe_rst_link_l,
                                            [&, side](Tick now, bool rising) {
            if (!rising && now >= reset_after) link_watch.released(side, now);
        }));

    // Note whether the case's SPI transaction runs when its side's link domain enters reset
    int spi_cut = settings.count("spi_cut") ? static_cast<int>(number("spi_cut")) : -1;
    int spi_cut_running = -1;
    if (spi_cut >= 0)
        drivers.emplace_back(new ResetWatch(spi_cut ? top->probe_rst_link_r : top->probe_rst_link_l,
                                            [&](Tick now, bool rising) {
            if (!rising || now < reset_after || spi_cut_running >= 0) return;
            spi_cut_running = (spi_cut ? top->trx_r_cs_n : top->trx_l_cs_n) ? 0 : 1;
            std::printf("top %s: link %c enters reset at %.3f us with its SPI CS_N %s\n", name.c_str(),
                        spi_cut ? 'R' : 'L', time.to_us(now), spi_cut_running ? "low" : "high");
        }));
    drivers.emplace_back(new ResetWatch(top->probe_rst_solver, [&](Tick now, bool rising) {
        if (!rising && now >= reset_after)
            std::printf("top %s: solver leaves reset at %.3f us\n", name.c_str(), time.to_us(now));
    }));

    // Register program over QSPI
    auto qspi = new QspiMaster(top->qspi_sck, top->qspi_cs_n, top->qspi_io, top->qspi_io__out, top->qspi_io__en, time);
    qspi->start_at(time.ps(number("qspi_start_ps")));
    int register_checks = 0;

    // Log every transfer and datapath reset for the meter check, which
    // replays the model against the times at which they happened
    std::ofstream meter_log;
    if (settings.count("meter_plan")) {
        meter_log.open(directory + "/meter_log.txt");
        if (!meter_log) results.error("cannot write meter_log.txt");
        drivers.emplace_back(new ResetWatch(top->probe_rst_datapath, [&](Tick now, bool rising) {
            meter_log << format("datapath_reset %d %.3f\n", rising ? 1 : 0, time.to_ps(now));
        }));
    }

    // Setting writes that must land inside a window of the slot, given as
    // address:from:to in picoseconds, and the last SCK edge of every write
    struct TimedWrite {
        uint32_t address, value;
        double from, to;
    };
    std::vector<TimedWrite> timed_writes;
    std::vector<TimedWrite> writes_seen;
    if (settings.count("timed_writes")) {
        std::stringstream list(settings["timed_writes"]);
        std::string item;
        while (std::getline(list, item, ',')) {
            auto colon = item.find(':');
            auto [from, to] = window(item.substr(colon + 1));
            timed_writes.push_back({static_cast<uint32_t>(std::stoul(item.substr(0, colon), nullptr, 16)), 0, from, to});
        }
    }
    qspi->on_transfer([&](bool read, uint32_t address, uint32_t value, Tick edge) {
        if (meter_log.is_open())
            meter_log << (read ? "read" : "write") << format(" 0x%03X 0x%08X %.3f\n", address, value, time.to_ps(edge));
        if (!read && !timed_writes.empty()) writes_seen.push_back({address, value, time.to_ps(edge), 0.0});
    });

    // Read a register again until it shows a value, within a time limit
    struct Poll {
        uint32_t address, want, mask;
        Tick limit;
        Tick started = NEVER;
        int reads = 0;
    };
    std::deque<Poll> polls;
    std::function<void(Poll*, uint32_t, Tick)> polled = [&](Poll* poll, uint32_t seen, Tick now) {
        poll->reads++;
        if (poll->started == NEVER) poll->started = now;
        bool good = (seen & poll->mask) == (poll->want & poll->mask);
        if (good || now - poll->started > poll->limit) {
            std::printf("top %s: poll of 0x%03X read 0x%08X at %.3f us after %d reads%s\n", name.c_str(),
                        poll->address, seen, time.to_us(now), poll->reads,
                        good ? "" : format(", never 0x%08X under mask 0x%08X", poll->want, poll->mask).c_str());
            if (!good)
                results.error(format("register 0x%03X never read 0x%08X under 0x%08X within %.1f us", poll->address,
                                     poll->want, poll->mask, time.to_us(poll->limit)));
            register_checks--;
            return;
        }
        qspi->read_next(poll->address, [&, poll](uint32_t, uint32_t value, Tick at) { polled(poll, value, at); });
    };
    {
        auto stream = files.open("registers.txt");
        std::string line;
        while (std::getline(stream, line)) {
            std::stringstream fields(line);
            std::string kind, condition;
            fields >> kind;
            if (kind == "if") fields >> condition >> kind;
            if (kind == "write") {
                std::string address, value;
                fields >> address >> value;
                qspi->write(std::stoul(address, nullptr, 16), std::stoul(value, nullptr, 16));
            } else if (kind == "read" || kind == "read_held") {
                // Hold a read's fetch edge until a link domain leaves reset
                int held = -1;
                if (kind == "read_held") {
                    std::string event;
                    fields >> event;
                    held = event == "link_l" ? 0 : event == "link_r" ? 1 : -1;
                    if (held < 0) results.error("registers.txt: unknown event in " + line);
                }
                std::string address, value, mask;
                fields >> address >> value >> mask;

                // Take value1|value2|... where the specification allows several
                std::vector<uint32_t> choices;
                std::stringstream list(value);
                std::string item;
                while (std::getline(list, item, '|')) choices.push_back(std::stoul(item, nullptr, 16));
                uint32_t want = choices.front();
                uint32_t bits = std::stoul(mask, nullptr, 16);
                register_checks++;
                QspiMaster::ReadDone done = [&, want, bits, condition, choices, held](uint32_t at, uint32_t seen,
                                                                                       Tick now) {
                    if (held >= 0) {
                        Tick edge = qspi->held_edge(), release = link_watch.release[held];
                        bool first = release != NEVER && edge != NEVER && edge > release &&
                                     edge - release <= time.ps(1000.0);
                        std::printf("top %s: fetch edge of the read of 0x%03X %s\n", name.c_str(), at,
                                    first ? format("raised %.3f ns after link %c left reset", time.to_ps(edge - release) /
                                                   1e3, held ? 'R' : 'L').c_str()
                                          : "not held to the release of its link domain");
                        if (!first) results.error(format("the read of 0x%03X was not fetched at the release of link %c",
                                                         at, held ? 'R' : 'L'));
                    }
                    if (!condition.empty() && condition != outcome) {
                        std::printf("top %s: read 0x%03X = 0x%08X at %.3f us, not checked after outcome %s\n",
                                    name.c_str(), at, seen, time.to_us(now),
                                    outcome.empty() ? "unknown" : outcome.c_str());
                        if (outcome.empty()) results.error("a conditional read came before the outcome was known");
                        register_checks--;
                        return;
                    }
                    bool good = false;
                    for (uint32_t choice : choices) good = good || (seen & bits) == (choice & bits);
                    std::printf("top %s: read 0x%03X = 0x%08X at %.3f us%s%s\n", name.c_str(), at, seen,
                                time.to_us(now), choices.size() > 1 ? format(", one of %zu values", choices.size()).c_str()
                                                                    : "",
                                good ? "" : format(", expected 0x%08X under mask 0x%08X", want, bits).c_str());
                    if (!good) results.error(format("register 0x%03X read 0x%08X, expected 0x%08X under 0x%08X", at,
                                                    seen, want, bits));
                    register_checks--;
                };
                if (held >= 0) qspi->read_held(std::stoul(address, nullptr, 16), done, &link_watch.release[held]);
                else qspi->read(std::stoul(address, nullptr, 16), done);
            } else if (kind == "read_meter") {
                // Read for the meter check alone, which takes the value from the log
                std::string address;
                if (!(fields >> address) || !settings.count("meter_plan")) {
                    results.error("registers.txt: meter read without a meter plan: " + line);
                    continue;
                }
                register_checks++;
                qspi->read(std::stoul(address, nullptr, 16), [&](uint32_t, uint32_t, Tick) { register_checks--; });
            } else if (kind == "poll") {
                std::string address, value, mask;
                double limit_us = 0.0;
                if (!(fields >> address >> value >> mask >> limit_us)) {
                    results.error("registers.txt: unparsed line: " + line);
                    continue;
                }
                polls.push_back({static_cast<uint32_t>(std::stoul(address, nullptr, 16)),
                                 static_cast<uint32_t>(std::stoul(value, nullptr, 16)),
                                 static_cast<uint32_t>(std::stoul(mask, nullptr, 16)), time.ps(limit_us * 1e6)});
                Poll* poll = &polls.back();
                register_checks++;
                qspi->read(poll->address, [&, poll](uint32_t, uint32_t seen, Tick at) { polled(poll, seen, at); });
            } else if (kind == "at") {
                double when;
                fields >> when;
                qspi->wait_until(time.ps(when));
            } else if (kind == "after" && line.find("control") != std::string::npos) {
                qspi->wait_for(&release_control);
            } else if (kind == "after" && line.find("overrun") != std::string::npos) {
                qspi->wait_for(&overrun_read);
            } else if (kind == "after" && line.find("accepted") != std::string::npos) {
                std::string what;
                double from;
                fields >> what >> from;
                accept_arm = time.ps(from);
                qspi->wait_for(&accepted_armed);
            } else if (kind == "write_on_tag") {
                std::string address, value;
                fields >> address >> value;
                qspi->write_held(std::stoul(address, nullptr, 16), std::stoul(value, nullptr, 16), &tag_written);
                held_write = true;
            } else if (!kind.empty()) {
                results.error("registers.txt: unparsed line: " + line);
            }
        }
    }
    drivers.emplace_back(qspi);

    // Refuse lane tables that do not hold whole slots, and a case with nothing to compare
    size_t slot_words = static_cast<size_t>(SLOT_SAMPLES) * LANES;
    if (lanes_l.empty() || lanes_l.size() % slot_words || lanes_r.size() != lanes_l.size())
        results.error("lane tables do not hold whole slots of both sides");
    if (expected[0].empty() && expected[1].empty()) results.error("no frames expected");
    if (!results.errors.empty()) {
        std::printf("top %s: %d passed, %d failed\n", name.c_str(), 0, static_cast<int>(results.errors.size()));
        return 1;
    }

    if (!files.missing().empty()) {
        for (auto& missing : files.missing()) std::printf("top %s: missing file %s\n", name.c_str(), missing.c_str());
        std::printf("top %s: 0 passed, 1 failed\n", name.c_str());
        return 1;
    }
    std::printf("top %s: %zu and %zu frames expected, %d DU frames, %zu latency checks\n", name.c_str(),
                expected[0].size(), expected[1].size(), du_frames, symbols.size());

    // Run until every expected frame is in, or the time limit
    Tick end = time.ps(number("end_ps"));
    Tick stop = NEVER;
    int next_report = 0;
    auto wall_start = std::chrono::steady_clock::now();
    top->eval();

    // Refuse a case whose stimulus needs the internal probes in a build
    // without them, and list the checks that such a build leaves out
    bool probes = top->probes_present;
    std::vector<std::string> not_run;
    if (!probes) {
        for (const char* key : {"hold_done", "hold_ready1", "sync_at_release", "release_frame_rx0", "release_frame_rx1"})
            if (settings.count(key)) results.error(std::string("a build without probes cannot drive ") + key);
        if (reset_domain == "tx") results.error("a build without probes cannot renumber the frames after the tx reset");
        auto stream = files.open("registers.txt");
        std::string line;
        while (std::getline(stream, line)) {
            std::stringstream fields(line);
            std::string kind, condition;
            fields >> kind;
            if (kind == "if") fields >> condition >> kind;
            if (kind == "after" || kind == "write_on_tag")
                results.error("a build without probes cannot time the register access: " + line);
        }
        if (!results.errors.empty()) {
            std::printf("top %s: %d passed, %d failed\n", name.c_str(), 0, static_cast<int>(results.errors.size()));
            return 1;
        }
        not_run = {"combiner latency", "combiner and buffer write latency"};
        if (settings["variant"] != "B") not_run.push_back("equalizer and framer latency");
        not_run.push_back("reset guards of the crossings and the QSPI slave");
        not_run.push_back("table bank and weights entry use");
        if (!first_path.empty()) not_run.push_back("first cycle of " + first_path + " after the reset");
        if (settings.count("accept_window")) not_run.push_back("message acceptance window");
        if (settings.count("copy_reset")) not_run.push_back("table writes while the datapath is in reset");
        std::printf("top %s: built without probes, %zu checks not run\n", name.c_str(), not_run.size());
    }
    while (true) {
        Tick now = NEVER;
        for (auto& driver : drivers) now = std::min(now, driver->next());
        if (top->eventsPending()) now = std::min<Tick>(now, top->nextTimeSlot());
        if (now == NEVER || now >= end || now >= stop) break;
        context->time(now);
        for (auto& driver : drivers)
            if (driver->next() == now) driver->fire(now);
        top->eval();
        for (auto& driver : drivers) driver->observe(now);

        // Report at every slot boundary
        while (next_report < timer_slots + 3 && now >= time.ps(first_sync + next_report * slot_ps)) {
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            std::printf("top %s: timer slot %d at %.1f us, frames %zu/%zu and %zu/%zu, wall %.0f s\n", name.c_str(),
                        next_report, time.to_us(now), received[0], expected[0].size(), received[1],
                        expected[1].size(), wall);
            std::fflush(stdout);
            next_report++;
        }

        // Stop 100 us after the last expected frame
        bool complete = failover ? received[0] + received[1] >= expected[0].size()
                                 : next_expected[0] >= expected[0].size() && next_expected[1] >= expected[1].size();
        if (stop == NEVER && complete && received[0] + received[1] > 0 && qspi->idle())
            stop = now + time.ps(100e6);
    }
    top->final();

    // Write the coverage data of an instrumented build
#if VM_COVERAGE
    context->coveragep()->write();
    std::printf("top %s: coverage written to %s\n", name.c_str(), context->coveragep()->defaultFilename().c_str());
#endif
    Tick finished = context->time();
    bool timed_out = stop == NEVER;
    if (timed_out) results.error(format("time limit of %.1f us reached", time.to_us(end)));
    if (received[0] + received[1] == 0) results.error("no frame seen on either port");
    if (register_checks > 0) results.error(format("%d register reads never completed", register_checks));

    // Split the model's frames into those on port 0 up to the failover, on
    // port 1 up to the move back and on port 0 after it. The first frame on
    // port 1 is found by its header, and each port keeps its own sequence.
    std::string failover_line;
    if (failback) {
        auto& list = expected[0];
        size_t split = list.size();
        auto same_header = [](const std::vector<uint8_t>& a, const std::vector<uint8_t>& b) {
            return a.size() >= 22 && b.size() >= 22 && std::equal(a.begin() + 14, a.begin() + 22, b.begin() + 14);
        };
        if (!held[1].empty()) {
            for (size_t n = 0; n < list.size() && split == list.size(); n++)
                if (same_header(list[n].bytes, held[1].front().bytes)) split = n;
            if (split == list.size())
                results.check(false, "the first frame on port 1 is none of the model's frames, " +
                                         header(held[1].front().bytes));
        }
        size_t moved = held[1].size();
        for (int port = 0; port < 2; port++)
            for (size_t i = 0; i < held[port].size(); i++) {
                auto& frame = held[port][i];
                size_t n = port ? split + i : (i < split ? i : i + moved);
                if (n >= list.size()) {
                    results.check(false, format("port %d frame %zu: unexpected frame at %.3f us, %s", port, i,
                                                time.to_us(frame.end), header(frame.bytes).c_str()));
                    continue;
                }
                std::string where = format("port %d frame %zu (timer slot %d symbol %d) at %.3f us", port, i,
                                           list[n].slot, list[n].symbol, time.to_us(frame.end));
                std::string problem = compare(frame, renumbered(list[n].bytes, held_sequence[port][i]), i);
                if (problem.empty()) {
                    std::printf("top %s: %s matches\n", name.c_str(), where.c_str());
                    matched_end[0][n] = frame.end;
                }
                results.check(problem.empty(), where + ":" + problem);
            }
        next_expected[0] = held[0].size() + held[1].size();
        std::printf("top %s: %zu frames on port 0 before the failover, %zu on port 1, %zu on port 0 after the "
                    "move back\n", name.c_str(), std::min(split, held[0].size()), moved,
                    held[0].size() - std::min(split, held[0].size()));

        // Time the failover as in the one-way cases
        double loss = number("port0_loss_ps");
        double limit = number("failover_limit_us");
        if (held[1].empty()) {
            failover_line = format("failover not seen, no frame on port 1, limit %.0f us", limit);
            results.check(false, "no frame on port 1 after the loss of port 0");
        } else {
            double moved_us = (time.to_ps(held[1].front().end) - loss) / 1e6;
            failover_line = format("failover %.2f us from the loss of port 0 to the end of the first frame on "
                                   "port 1, limit %.0f us", moved_us, limit);
            results.check(moved_us <= limit, format("traffic on port 1 %.2f us after the loss of port 0, over %.0f us",
                                                    moved_us, limit));
        }

        // Time the move back from the FAILOVER_CTRL write against the bounds
        // of Interface (Failover): the switch of channel 0 to port 0, the
        // first frame on port 0 from its first beat, and the last frame on
        // port 1. The time from the write to port 0's first frame is printed
        // only, since it waits for the variant's next half band.
        double back = number("failback_ps");
        double switch_limit = number("failback_switch_limit_us");
        double assembly_limit = number("failback_assembly_limit_us");
        double drain_limit = number("failback_drain_limit_us");
        if (!probes) {
            not_run.push_back("switch of channel 0 to port 0 after the FAILOVER_CTRL write");
        } else if (switched_back == NEVER) {
            results.check(false, "channel 0 never switched back to port 0 after the FAILOVER_CTRL write");
        } else {
            double switched_us = (time.to_ps(switched_back) - back) / 1e6;
            std::printf("top %s: channel 0 switched to port 0 %.2f us after the FAILOVER_CTRL write, limit %.1f us\n",
                        name.c_str(), switched_us, switch_limit);
            results.check(switched_us <= switch_limit,
                          format("channel 0 switched to port 0 %.2f us after the FAILOVER_CTRL write, over %.1f us",
                                 switched_us, switch_limit));
        }
        if (held[0].size() <= split) {
            results.check(false, "no frame on port 0 after the FAILOVER_CTRL write");
        } else {
            Tick first_start = held[0][split].start;
            std::printf("top %s: port 0 starts again %.2f us after the FAILOVER_CTRL write\n", name.c_str(),
                        (time.to_ps(first_start) - back) / 1e6);
            if (!probes) {
                not_run.push_back("assembly of the first frame on port 0 after the move back");
            } else if (offered_back == NEVER || offered_back > first_start) {
                results.check(false, "no beat offered to port 0 before its first frame after the move back");
            } else {
                double assembled_us = time.to_us(first_start - offered_back);
                std::printf("top %s: port 0's first frame starts %.2f us after its first beat, %.2f us after the "
                            "switch, limit %.1f us\n", name.c_str(), assembled_us,
                            time.to_us(first_start - switched_back), assembly_limit);
                results.check(assembled_us <= assembly_limit,
                              format("port 0's first frame starts %.2f us after its first beat, over %.1f us",
                                     assembled_us, assembly_limit));
            }
        }
        if (moved) {
            double drained_us = (time.to_ps(held[1].back().start) - back) / 1e6;
            std::printf("top %s: the last frame on port 1 starts %.2f us after the FAILOVER_CTRL write, limit "
                        "%.1f us\n", name.c_str(), drained_us, drain_limit);
            results.check(drained_us <= drain_limit,
                          format("the last frame on port 1 starts %.2f us after the FAILOVER_CTRL write, over %.1f us",
                                 drained_us, drain_limit));
        }

        // Time the end of port 0's loss from the return of its link
        double up = number("phy0_up_ps");
        double clear_limit = number("port0_clear_limit_us");
        if (!probes) {
            not_run.push_back("end of port 0's loss after its link returns");
        } else if (port0_cleared == NEVER) {
            results.check(false, "port 0's loss never cleared after its link returned");
        } else {
            double cleared_us = (time.to_ps(port0_cleared) - up) / 1e6;
            std::printf("top %s: port 0's loss clears %.3f us after its link returns, limit %.2f us\n", name.c_str(),
                        cleared_us, clear_limit);
            results.check(cleared_us <= clear_limit,
                          format("port 0's loss clears %.3f us after its link returns, over %.2f us", cleared_us,
                                 clear_limit));
        }

        // Port 0 stays quiet from 1 ms after the loss until the move back
        for (auto& frame : held[0]) {
            double start = time.to_ps(frame.start);
            results.check(start <= loss + 1e9 || start >= back,
                          format("a frame started on port 0 at %.3f us, between the failover and the move back",
                                 start / 1e6));
        }
    } else if (failover) {
        // Compare the frames that left port 1 after the failover
        size_t first = next_expected[0];
        for (size_t i = 0; i < deferred.size(); i++) {
            auto& frame = deferred[i];
            size_t n = first + i;
            if (n >= expected[0].size()) {
                results.check(false, format("port 1 frame %zu: unexpected frame at %.3f us, %s", i,
                                            time.to_us(frame.end), header(frame.bytes).c_str()));
                continue;
            }
            auto& want = expected[0][n];
            std::string where = format("port 1 frame %zu (timer slot %d symbol %d) at %.3f us", i, want.slot,
                                       want.symbol, time.to_us(frame.end));
            std::string problem = compare(frame, renumbered(want.bytes, deferred_sequence[i]), i);
            if (problem.empty()) {
                std::printf("top %s: %s matches\n", name.c_str(), where.c_str());
                matched_end[0][n] = frame.end;
            }
            results.check(problem.empty(), where + ":" + problem);
        }
        next_expected[0] = first + deferred.size();

        // A port 0 that never comes up must never carry a frame. Otherwise
        // time the move from the loss at port 0's pins to the end of the
        // first frame on port 1, and check it against one subframe.
        double loss = number("port0_loss_ps");
        double limit = number("failover_limit_us");
        if (power_on) {
            std::printf("top %s: port 0 lost from power-on, %zu frames on port 0 and %zu on port 1\n", name.c_str(),
                        received[0], deferred.size());
            failover_line = format("failover at power-on, %zu frames on port 1", deferred.size());
            results.check(received[0] == 0, format("%zu frames left port 0, which never came up", received[0]));
            results.check(!deferred.empty(), "no frame on port 1 with port 0 lost from power-on");
        } else {
            std::printf("top %s: port 0 lost at %.3f us, first frame on port 1 %s\n", name.c_str(), loss / 1e6,
                        deferred.empty() ? "never" : format("at %.3f us", time.to_us(deferred.front().end)).c_str());
            if (deferred.empty()) {
                failover_line = format("failover not seen, no frame on port 1, limit %.0f us", limit);
                results.check(false, "no frame on port 1 after the loss of port 0");
            } else {
                double moved_us = (time.to_ps(deferred.front().end) - loss) / 1e6;
                failover_line = format("failover %.2f us from the loss of port 0 to the end of the first frame on "
                                       "port 1, limit %.0f us", moved_us, limit);
                results.check(moved_us <= limit, format("traffic on port 1 %.2f us after the loss of port 0, over "
                                                        "%.0f us", moved_us, limit));
            }
        }
        bool stopped = received[0] == 0 || frame_last[0] <= time.ps(loss + 1e9);
        results.check(stopped, "a frame left port 0 more than 1 ms after its loss");
    }

    // Check the first receive cycle after the rx0 reset
    if (!release_frame.empty()) {
        Tick started = phys[0]->first_started();
        bool good = release_rx0 != NEVER && started != NEVER && started - release_rx0 <= time.ps(8000.0);
        std::printf("top %s: frame started %.3f ns after rx0 left reset\n", name.c_str(),
                    good ? time.to_ps(started - release_rx0) / 1e3 : -1.0);
        results.check(good, "no frame started in the first receive cycle after the rx0 reset");
    }
    // Check the transfer in the first cycle after the case's own reset
    if (!first_path.empty() && probes) {
        const std::string& path = first_path;
        const std::string& want = first_taken;
        int seen = 0;
        for (auto& report : first_cycles) {
            if (report.at < reset_after || report.where.find(path) == std::string::npos) continue;
            seen++;
            std::string where = format("first cycle of %s at %.3f us", report.where.c_str(), time.to_us(report.at));
            results.check(report.offered, where + ": no transfer offered");
            if (want != "either") {
                results.check(report.accepted == (want == "1"), where + ": transfer " +
                              (report.accepted ? "taken" : "not taken") + ", expected " +
                              (want == "1" ? "taken" : "not taken"));
            }
            if (settings.count("first_cycle_detail"))
                results.check(report.detail == static_cast<int>(number("first_cycle_detail")),
                              where + format(": detail 0x%X, expected 0x%X", report.detail,
                                             static_cast<int>(number("first_cycle_detail"))));
        }
        std::printf("top %s: %d first cycles of %s after the reset%s%s\n", name.c_str(), seen, path.c_str(),
                    outcome.empty() ? "" : ", outcome ", outcome.c_str());
        results.check(seen > 0, "no first cycle of " + path + " after the reset");
    }
    if (probes) std::printf("top %s: %d reset guards fired\n", name.c_str(), guard_failures);

    // Report every table's uses, and require each table of the variant to
    // have been read in at least one slot
    if (probes) {
        std::vector<std::pair<std::string, int>> tables = {{"allocation map", 2}, {"beam 0 weights", 2}};
        if (settings["variant"] == "B") {
            tables[0].second = 4;
            tables.push_back({"beam 1 weights", 2});
        } else {
            tables.push_back({"weight signatures", 1});
            tables.push_back({"DMRS references", 1});
            tables.push_back({"weights RAM", 1});
        }
        for (auto& use : table_uses)
            std::printf("top %s: table use of %s in %s: %d slot uses, %d reads, %d writes\n", name.c_str(),
                        use.table.c_str(), use.where.c_str(), use.uses, use.reads, use.writes);
        for (auto& [table, copies] : tables) {
            int seen = 0;
            for (auto& use : table_uses)
                if (use.table == table && use.uses > 0) seen++;
            results.check(seen == copies, format("table use: %d of %d copies of the %s read in any slot", seen,
                                                 copies, table.c_str()));
        }
        std::printf("top %s: %d table use checks fired\n", name.c_str(), table_use_failures);
    }

    // Check the first receive cycle after the rx1 reset
    if (!release_frame_rx1.empty()) {
        Tick started = phys[1]->first_started();
        bool good = release_rx1 != NEVER && started != NEVER && started - release_rx1 <= time.ps(8000.0);
        std::printf("top %s: frame started %.3f ns after rx1 left reset\n", name.c_str(),
                    good ? time.to_ps(started - release_rx1) / 1e3 : -1.0);
        results.check(good, "no frame started in the first receive cycle after the rx1 reset");
    }

    if (reset_domain == "tx" && first_cycle_checks == 0)
        results.check(false, "the tx reset never ended, so its first cycle was not checked");

    // Check that the held write's last SCK edge came 1 ns after the tag write
    if (held_write) {
        Tick edge = qspi->held_edge();
        bool good = tag_written != NEVER && edge != NEVER && edge - tag_written <= time.ps(1000.0);
        if (good)
            std::printf("top %s: last SCK edge of the held write %.3f ns after the tag write\n", name.c_str(),
                        time.to_ps(edge - tag_written) / 1e3);
        results.check(good, "the held write's last SCK edge did not follow the tag write by 1 ns");
    }

    // Check that the held framer ready caused a reorder overrun
    if (settings.count("hold_ready1")) {
        double from = window(settings["hold_ready1"]).first;
        if (overrun_at != NEVER)
            std::printf("top %s: reorder overrun %.3f us after channel 1 was held\n", name.c_str(),
                        (time.to_ps(overrun_at) - from) / 1e6);
        results.check(overrun_at != NEVER && time.to_ps(overrun_at) > from,
                      "no reorder overrun after channel 1 was held");
    }

    // Count the frames that never came, except those of affected slots
    for (int port = 0; port < 2; port++)
        for (size_t index = next_expected[port]; index < expected[port].size(); index++) {
            if (expected[port][index].optional ||
                (!expected[port][index].outcome.empty() && expected[port][index].outcome != outcome)) {
                optional_skipped++;
                continue;
            }
            results.check(false, format("port %d frame %zu (timer slot %d symbol %d) never left", port, index,
                                        expected[port][index].slot, expected[port][index].symbol));
        }
    if (optional_seen + optional_skipped > 0)
        std::printf("top %s: %d frames of affected slots left and matched, %d never left\n", name.c_str(),
                    optional_seen, optional_skipped);

    // Check each data symbol's latency from its last sample at the pins
    double worst_latency = -1.0;
    std::string worst_symbol;
    double latency_limit = number("latency_limit_us") * 1e6;
    std::map<int, std::pair<double, std::string>> worst_of_symbol;
    for (auto& symbol : symbols) {
        int64_t sample = static_cast<int64_t>(symbol.slot) * SLOT_SAMPLES + symbol.last_sample;
        double pins = std::max(links[0]->sample_end_ps(sample), links[1]->sample_end_ps(sample));
        std::string where = format("latency of timer slot %d symbol %d on port %d", symbol.slot, symbol.symbol,
                                   symbol.port);

        // Measure a symbol that only one outcome sends when that outcome came
        if (symbol.outcome != "any" && symbol.outcome != outcome) {
            if (outcome.empty()) results.check(false, where + ": the outcome it needs was never known");
            continue;
        }
        if (symbol.frame >= matched_end[symbol.port].size() || matched_end[symbol.port][symbol.frame] == 0) {
            results.check(false, where + ": its last frame never left or did not match");
            continue;
        }
        double latency = time.to_ps(matched_end[symbol.port][symbol.frame]) - pins;
        bool good = latency <= latency_limit;
        std::printf("top %s: %s %.2f us%s\n", name.c_str(), where.c_str(), latency / 1e6,
                    good ? "" : format(" over %.0f us", latency_limit / 1e6).c_str());
        results.check(good, where + format(" %.2f us", latency / 1e6));
        if (latency > worst_latency) {
            worst_latency = latency;
            worst_symbol = format("timer slot %d symbol %d on port %d", symbol.slot, symbol.symbol, symbol.port);
        }
        auto& worst = worst_of_symbol[symbol.symbol];
        if (worst.second.empty() || latency > worst.first)
            worst = {latency, format("timer slot %d, port %d", symbol.slot, symbol.port)};
    }

    // Give the worst latency of each symbol of the slot over the whole run
    bool frame_report = settings.count("frame_report") > 0;
    if (frame_report) {
        for (auto& [index, worst] : worst_of_symbol)
            std::printf("top %s: symbol %d worst latency %.2f us (%s), limit %.0f us\n", name.c_str(), index,
                        worst.first / 1e6, worst.second.c_str(), latency_limit / 1e6);
        results.check(!worst_of_symbol.empty(), "no symbol latency measured");
    }

    // Split the worst latency of each symbol by CP mode where the run changes it
    if (settings.count("ext_slots")) {
        std::set<int> ext_slots;
        std::stringstream list(settings["ext_slots"]);
        std::string item;
        while (std::getline(list, item, ',')) ext_slots.insert(std::stoi(item));
        std::map<std::pair<bool, int>, double> worst_by_mode;
        for (auto& symbol : symbols) {
            if (symbol.outcome != "any" && symbol.outcome != outcome) continue;
            if (symbol.frame >= matched_end[symbol.port].size() || matched_end[symbol.port][symbol.frame] == 0)
                continue;
            int64_t sample = static_cast<int64_t>(symbol.slot) * SLOT_SAMPLES + symbol.last_sample;
            double pins = std::max(links[0]->sample_end_ps(sample), links[1]->sample_end_ps(sample));
            double latency = time.to_ps(matched_end[symbol.port][symbol.frame]) - pins;
            std::pair<bool, int> key = {ext_slots.count(symbol.slot) > 0, symbol.symbol};
            if (!worst_by_mode.count(key) || latency > worst_by_mode[key]) worst_by_mode[key] = latency;
        }
        for (bool ext : {false, true}) {
            std::string line;
            for (auto& [key, worst] : worst_by_mode)
                if (key.first == ext)
                    line += format(" %d:%.2f", key.second, worst / 1e6);
            std::printf("top %s: %s CP worst latency per symbol in us:%s\n", name.c_str(),
                        ext ? "extended" : "normal", line.empty() ? " none" : line.c_str());
            results.check(!line.empty(), format("no %s CP symbol timed", ext ? "extended" : "normal"));
        }
    }

    // Check each port's load over the busiest 1 ms, wherever it starts. A frame
    // holds the wire for its bytes, preamble and gap, and only the part of it
    // inside the window counts.
    double worst_load[2] = {0.0, 0.0};
    double load_limit = number("load_limit_percent") / 100.0;
    for (int port = 0; port < 2; port++) {
        std::vector<std::pair<double, double>> spans;
        for (auto& [start, bytes] : wire[port])
            spans.push_back({time.to_ps(start), time.to_ps(start) + bytes * 8000.0});
        std::vector<double> windows;
        for (auto& [from, to] : spans) {
            windows.push_back(from);
            windows.push_back(to - 1e9);
        }
        for (double from : windows) {
            double busy = 0.0;
            for (auto& span : spans)
                busy += std::max(0.0, std::min(span.second, from + 1e9) - std::max(span.first, from));
            worst_load[port] = std::max(worst_load[port], busy / 1e9);
        }
        bool good = worst_load[port] <= load_limit;
        std::printf("top %s: port %d load %.1f %% of the busiest 1 ms, %zu frames\n", name.c_str(), port,
                    100.0 * worst_load[port], wire[port].size());
        results.check(good, format("port %d load %.1f %% over %.0f %%", port, 100.0 * worst_load[port],
                                   100.0 * load_limit));

        // Give and check the load of the 1 ms from each timer slot start
        if (frame_report) {
            std::string loads;
            int over = 0;
            int windows = 0;
            for (int k = 0; k + 2 <= timer_slots; k++, windows++) {
                double from = first_sync + k * slot_ps;
                double busy = 0.0;
                for (auto& span : spans)
                    busy += std::max(0.0, std::min(span.second, from + 1e9) - std::max(span.first, from));
                loads += format(" %.1f", 100.0 * busy / 1e9);
                if (busy / 1e9 > load_limit) over++;
            }
            std::printf("top %s: port %d load in %% of each 1 ms from timer slots 0 to %d:%s\n", name.c_str(), port,
                        timer_slots - 2, loads.c_str());
            results.check(over == 0, format("port %d over %.0f %% in %d of %d windows of 1 ms", port,
                                            100.0 * load_limit, over, windows));
        }
    }

    // Check the figures that the model predicts for variant B
    if (settings.count("predicted_latency_us")) {
        double latency = number("predicted_latency_us");
        double load = number("predicted_load_percent");
        std::printf("top %s: model predicts worst latency %.1f us and busiest 1 ms load %.1f %%\n", name.c_str(),
                    latency, load);
        results.check(latency <= number("latency_limit_us"), format("predicted latency %.1f us", latency));
        results.check(load <= number("load_limit_percent"), format("predicted load %.1f %%", load));
    }

    // Check the per-unit latency budgets on the internal probes. The
    // equalizer and framer exist in variant A only.
    struct UnitLatency {
        std::string stage, budget, what;
        uint32_t worst, count;
    };
    std::vector<UnitLatency> unit_latencies = {
        {"combiner", "budget_combiner_cycles", "port beats", top->probe_combiner_worst, top->probe_combiner_beats},
        {"combiner and buffer write", "budget_buffer_cycles", "buffer writes", top->probe_buffer_worst,
         top->probe_buffer_beats}};
    if (settings["variant"] != "B")
        unit_latencies.push_back({"equalizer and framer", "budget_framer_cycles", "symbols", top->probe_framer_worst,
                                  top->probe_framer_symbols});
    if (!probes) unit_latencies.clear();
    for (auto& unit : unit_latencies) {
        double budget = number(unit.budget);
        std::string worst_symbol;
        if (unit.stage == "equalizer and framer" && unit.count > 0)
            worst_symbol = format(" (frame %u slot %u symbol %u)", top->probe_framer_worst_symbol >> 8,
                                  (top->probe_framer_worst_symbol >> 3) & 0x1F, top->probe_framer_worst_symbol & 7);
        std::printf("top %s: %s latency at most %u cycles%s over %u %s, budget %.0f cycles\n", name.c_str(),
                    unit.stage.c_str(), unit.worst, worst_symbol.c_str(), unit.count, unit.what.c_str(), budget);
        results.check(unit.count > 0, unit.stage + " latency: nothing timed");
        results.check(unit.worst <= budget, format("%s latency %u cycles%s over its budget of %.0f cycles",
                                                   unit.stage.c_str(), unit.worst, worst_symbol.c_str(), budget));
    }

    // Time symbol 0 from the first sample of its slot at the pins
    if (settings.count("symbol0_limit_us")) {
        // Take a timer slot's own limit where the CP mode changes in the run
        std::map<int, double> slot_limits;
        if (settings.count("symbol0_limit_slots")) {
            std::stringstream list(settings["symbol0_limit_slots"]);
            std::string item;
            while (std::getline(list, item, ',')) {
                auto [slot, value] = window(item);
                slot_limits[static_cast<int>(slot)] = value;
            }
            if (slot_limits.empty()) results.error("no limits in symbol0_limit_slots");
        }
        int timed = 0;
        for (auto& symbol : symbols) {
            if (symbol.symbol != 0 || symbol.frame >= matched_end[symbol.port].size() ||
                matched_end[symbol.port][symbol.frame] == 0)
                continue;
            double limit = number("symbol0_limit_us");
            if (!slot_limits.empty()) {
                if (!slot_limits.count(symbol.slot)) {
                    results.error(format("no symbol 0 limit for timer slot %d", symbol.slot));
                    continue;
                }
                limit = slot_limits[symbol.slot];
            }
            double first = 16.0 * static_cast<double>(symbol.slot) * SLOT_SAMPLES;
            double start = std::max(links[0]->bit_time_ps(first), links[1]->bit_time_ps(first));
            double left = (time.to_ps(matched_end[symbol.port][symbol.frame]) - start) / 1e6;
            std::printf("top %s: symbol 0 of timer slot %d has left port %d %.2f us into its slot, limit %.1f us\n",
                        name.c_str(), symbol.slot, symbol.port, left, limit);
            results.check(left <= limit, format("symbol 0 of timer slot %d left %.2f us into its slot", symbol.slot,
                                                left));
            timed++;
        }
        results.check(timed > 0, "no symbol 0 left to be timed");
    }

    // Check that control accepted a message inside the window before a slot boundary
    if (settings.count("accept_window") && probes) {
        auto [from, to] = window(settings["accept_window"]);
        bool inside = false;
        for (Tick at : accepted_at) {
            double ps = time.to_ps(at);
            double slot_of = std::floor((ps - first_sync) / slot_ps);
            std::printf("top %s: message accepted at %.3f us, %.3f us before the start of timer slot %.0f\n",
                        name.c_str(), ps / 1e6, (first_sync + (slot_of + 1) * slot_ps - ps) / 1e6, slot_of + 1);
            inside = inside || (ps >= from && ps < to);
        }
        results.check(inside, format("no message accepted from %.3f to %.3f us", from / 1e6, to / 1e6));
    }

    // Check that the datapath reset came during the table copy
    if (settings.count("copy_reset") && probes)
        results.check(writes_in_reset > 0, "no table write while the datapath was in reset");

    // Check the status byte of the frames listed in the case
    if (settings.count("headers")) {
        struct HeaderRule {
            int frame, slot, symbol;
            unsigned mask, value;
            int count, seen;
        };
        std::vector<HeaderRule> rules;
        std::ifstream stream(directory + "/" + settings["headers"]);
        std::string line;
        while (std::getline(stream, line)) {
            std::stringstream fields(line);
            HeaderRule rule{};
            std::string mask, value;
            if (!(fields >> rule.frame >> rule.slot >> rule.symbol >> mask >> value >> rule.count)) {
                results.error("unparsed header rule: " + line);
                continue;
            }
            rule.mask = std::stoul(mask, nullptr, 16);
            rule.value = std::stoul(value, nullptr, 16);
            rules.push_back(rule);
        }
        if (rules.empty()) results.error("no header rules in " + settings["headers"]);
        for (int port = 0; port < 2; port++) {
            captures[port].flush();
            std::ifstream seen(directory + format("/received_port%d.txt", port));
            int index;
            double at;
            std::string hex;
            while (seen >> index >> at >> hex) {
                auto bytes = from_hex(hex);
                if (bytes.size() < 26) continue;
                const uint8_t* payload = bytes.data() + 14;
                int target = (payload[2] << 8) | payload[3];
                for (auto& rule : rules) {
                    if (rule.frame != target >> 6 || rule.slot != ((target >> 1) & 0x1F) || rule.symbol != payload[4])
                        continue;
                    rule.seen++;
                    bool good = (payload[7] & rule.mask) == rule.value;
                    if (!good)
                        std::printf("top %s: port %d frame %d at %.3f us has status 0x%02X, expected 0x%02X under "
                                    "0x%02X\n", name.c_str(), port, index, at, payload[7], rule.value, rule.mask);
                    results.check(good, format("status of port %d frame %d", port, index));
                }
            }
        }
        for (auto& rule : rules) {
            std::printf("top %s: frame %d slot %d symbol %d: %d frames with status checked, %d expected\n",
                        name.c_str(), rule.frame, rule.slot, rule.symbol, rule.seen, rule.count);
            results.check(rule.seen == rule.count, format("frame %d slot %d symbol %d: %d frames, expected %d",
                                                          rule.frame, rule.slot, rule.symbol, rule.seen, rule.count));
        }
    }

    // Check every MDIO frame and the transactions in the order the case gives
    for (auto& problem : mdio->errors()) results.check(false, problem);
    auto& mdio_seen = mdio->transactions();
    auto mdio_text = [](const MdioTransaction& item) {
        return format("%s of PHY %d register %d, 0x%04X", item.read ? "read" : "write", item.phy, item.address,
                      item.value);
    };
    for (size_t i = 0; i < std::max(mdio_seen.size(), mdio_expected.size()); i++) {
        if (i >= mdio_seen.size()) {
            results.check(false, format("MDIO transaction %zu never seen, %s expected", i,
                                        mdio_text(mdio_expected[i]).c_str()));
            continue;
        }
        auto& seen = mdio_seen[i];
        if (i >= mdio_expected.size()) {
            results.check(false, format("MDIO transaction %zu at %.3f us not expected: %s", i, time.to_us(seen.at),
                                        mdio_text(seen).c_str()));
            continue;
        }
        auto& want = mdio_expected[i];
        bool good = seen.read == want.read && seen.phy == want.phy && seen.address == want.address &&
                    seen.value == want.value;
        results.check(good, format("MDIO transaction %zu at %.3f us: %s, expected %s", i, time.to_us(seen.at),
                                   mdio_text(seen).c_str(), mdio_text(want).c_str()));
    }
    std::printf("top %s: %zu MDIO transactions against %zu expected, %zu protocol errors\n", name.c_str(),
                mdio_seen.size(), mdio_expected.size(), mdio->errors().size());

    // Check that every PHY ends the set-up with the register values of Hand-off (PHY setup)
    if (settings.count("phy_setup_state")) {
        std::stringstream list(settings["phy_setup_state"]);
        std::string item;
        int compared = 0;
        while (std::getline(list, item, ',')) {
            unsigned address, value, mask;
            if (std::sscanf(item.c_str(), "%u:%x:%x", &address, &value, &mask) != 3) {
                results.error("unparsed PHY set-up value " + item);
                continue;
            }
            for (auto& phy : mdio->phys()) {
                uint16_t held = phy.read(static_cast<int>(address));
                compared++;
                results.check((held & mask) == value,
                              format("%s register %u holds 0x%04X after the set-up, 0x%04X expected under 0x%04X",
                                     phy.name().c_str(), address, held, value, mask));
            }
        }
        std::printf("top %s: %d PHY registers compared with the set-up values\n", name.c_str(), compared);
        if (compared == 0) results.error("no PHY register compared with the set-up values");
    }

    // Check the transceiver SPI frames, and each side's transactions where the case lists them
    auto spi_text = [](const SpiTransaction& item) {
        if (item.bits != 24) return format("transaction cut at %d bits", item.bits);
        return format("%s of register 0x%02X, 0x%02X", item.read ? "read" : "write", item.address, item.value);
    };
    for (int side = 0; side < 2; side++) {
        for (auto& problem : spis[side]->errors()) results.check(false, problem);
        if (!settings.count("spi_expected")) continue;
        std::vector<SpiTransaction> want;
        for (auto& [which, item] : spi_expected)
            if (which == side) want.push_back(item);
        auto& seen = spis[side]->log();
        for (size_t i = 0; i < std::max(seen.size(), want.size()); i++) {
            std::string where = format("link %c SPI transaction %zu", side ? 'R' : 'L', i);
            if (i >= seen.size()) {
                results.check(false, where + " never seen, " + spi_text(want[i]) + " expected");
                continue;
            }
            where += format(" at %.3f us", time.to_us(seen[i].at));
            if (i >= want.size()) {
                results.check(false, where + " not expected: " + spi_text(seen[i]));
                continue;
            }
            bool good = seen[i].bits == want[i].bits && seen[i].read == want[i].read &&
                        seen[i].address == want[i].address && seen[i].value == want[i].value;
            results.check(good, where + ": " + spi_text(seen[i]) + ", expected " + spi_text(want[i]));
        }
        std::printf("top %s: link %c SPI transactions %zu against %zu expected\n", name.c_str(), side ? 'R' : 'L',
                    seen.size(), want.size());
    }

    // The rx0 copy asked for before RXC stopped must reach control within the
    // 32-cycle wait of the case's read, so that a read that had sent a
    // request would have taken it
    if (rxc_back != NEVER) {
        const double wait_ns = 32 * 1e3 / 61.44;
        if (!probes) {
            not_run.push_back("arrival of the late rx0 copy within the read's wait");
        } else if (late_copy == NEVER || late_copy_fetch == NEVER) {
            results.check(false, format("no rx0 copy reached control after RXC returned, or no read of 0x%03X before "
                                        "it", late_copy_read));
        } else {
            double after_ns = time.to_ps(late_copy - late_copy_fetch) / 1e3;
            std::printf("top %s: late rx0 copy reaches control %.1f ns after the request of the read of 0x%03X, %.1f ns "
                        "after RXC returns, within %.1f ns\n", name.c_str(), after_ns, late_copy_read,
                        time.to_ps(late_copy - rxc_back) / 1e3, wait_ns);
            results.check(after_ns > 0.0 && after_ns <= wait_ns,
                          format("late rx0 copy %.1f ns after the request of the read of 0x%03X, not within %.1f ns",
                                 after_ns, late_copy_read, wait_ns));
        }
    }

    // Check the delay line taps against the eyes of the case
    for (auto& problem : link_watch.check(settings)) results.check(false, problem);

    // Each timed setting write must have its last SCK edge inside its window
    for (auto& timed : timed_writes) {
        int inside = 0;
        for (auto& write : writes_seen) {
            if (write.address != timed.address || write.from < timed.from || write.from > timed.to) continue;
            std::printf("top %s: write of 0x%08X to 0x%03X at %.3f us, inside %.3f to %.3f us\n", name.c_str(),
                        write.value, write.address, write.from / 1e6, timed.from / 1e6, timed.to / 1e6);
            inside++;
        }
        results.check(inside == 1, format("%d writes to 0x%03X between %.3f and %.3f us, expected 1", inside,
                                          timed.address, timed.from / 1e6, timed.to / 1e6));
    }

    if (spi_cut >= 0)
        results.check(spi_cut_running == 1, format("link %c's SPI transaction was not running when its link domain "
                                                   "entered reset", spi_cut ? 'R' : 'L'));

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("top %s: simulated %.1f us in %.0f s, %d DU frames sent, %d dropped, SPI transactions %d and %d\n",
                name.c_str(), time.to_us(finished), wall, phys[0]->sent() + phys[1]->sent(),
                phys[0]->dropped() + phys[1]->dropped(), spis[0]->transactions(), spis[1]->transactions());
    for (auto& error : results.errors) std::printf("top %s: error: %s\n", name.c_str(), error.c_str());
    for (auto& check : not_run) std::printf("top %s: not run: %s\n", name.c_str(), check.c_str());

    // Print the worst figures last, for the README
    if (worst_latency >= 0.0)
        std::printf("top %s: worst latency %.2f us, %s\n", name.c_str(), worst_latency / 1e6, worst_symbol.c_str());
    else
        std::printf("top %s: worst latency not measured\n", name.c_str());
    std::printf("top %s: worst load %.2f %% on port 0, %.2f %% on port 1\n", name.c_str(), 100.0 * worst_load[0],
                100.0 * worst_load[1]);
    if (!failover_line.empty()) std::printf("top %s: %s\n", name.c_str(), failover_line.c_str());
    std::printf("top %s: %d passed, %d failed\n", name.c_str(), results.passed,
                results.failed + static_cast<int>(results.errors.size()));
    return (results.failed || !results.errors.empty()) ? 1 : 0;
}
