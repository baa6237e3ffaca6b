// QSPI master of the board controller
#pragma once

#include "driver.h"

#include <deque>

// Runs register writes and reads one after another. SCK runs at 5 MHz with
// 100 ns phases, IO changes 30 ns after each falling edge and CS_N stays
// high for 250 ns between transfers.
class QspiMaster : public Driver {
public:
    using ReadDone = std::function<void(uint32_t address, uint32_t value, Tick now)>;

    // Called at the end of every transfer with the write's last rising SCK
    // edge, or the read's fetch edge
    using TransferDone = std::function<void(bool read, uint32_t address, uint32_t value, Tick edge)>;

    QspiMaster(uint8_t& sck, uint8_t& cs_n, uint8_t& io, const uint8_t& io_out, const uint8_t& io_enable,
               const Timebase& time)
        : sck_(sck), cs_n_(cs_n), io_(io), io_out_(io_out), io_enable_(io_enable), time_(time) {
        sck_ = 0;
        cs_n_ = 1;
        io_ = 0xF;
    }

    void write(uint32_t address, uint32_t value) { program_.push_back({WRITE, address, value, 0, nullptr}); }
    void read(uint32_t address, ReadDone done) { program_.push_back({READ, address, 0, 0, std::move(done)}); }

    // Read again ahead of the rest of the program, as in a poll
    void read_next(uint32_t address, ReadDone done) {
        program_.push_front({READ, address, 0, 0, std::move(done)});
    }
    void wait_until(Tick when) { program_.push_back({WAIT, 0, 0, when, nullptr}); }

    // Hold the program until a time that another driver sets, and go on at once
    void wait_for(const Tick* when) {
        program_.push_back({WAIT, 0, 0, NEVER, nullptr});
        program_.back().trigger = when;
    }
    void start_at(Tick when) { resume_ = when; }

    // Hold a write's last rising SCK edge until a time that another driver
    // sets, and raise it 1 ns after that time
    void write_held(uint32_t address, uint32_t value, const Tick* release) {
        program_.push_back({WRITE, address, value, 0, nullptr});
        program_.back().hold = release;
    }
    Tick held_edge() const { return held_edge_; }

    // Hold a read's fetch edge, the rising SCK edge of cycle 5, in the same way
    void read_held(uint32_t address, ReadDone done, const Tick* release) {
        program_.push_back({READ, address, 0, 0, std::move(done)});
        program_.back().hold = release;
        program_.back().hold_cycle = FETCH_CYCLE;
    }

    void on_transfer(TransferDone done) { transfer_done_ = std::move(done); }

    bool idle() const { return program_.empty() && steps_.empty() && held_.empty(); }
    int transfers() const { return transfers_; }

    Tick next() const override {
        if (!steps_.empty()) return steps_.front().at;
        if (!held_.empty()) return *hold_ == NEVER ? NEVER : held_release();
        if (!program_.empty()) return std::max(resume_, program_.front().kind == WAIT ? wait_end() : resume_);
        return NEVER;
    }

    void fire(Tick now) override {
        // Release the held steps once their time has come
        if (steps_.empty() && !held_.empty()) {
            if (*hold_ == NEVER || now < held_release()) return;
            Tick shift = now - held_.front().at;
            for (auto& step : held_) steps_.push_back({step.at + shift, step.action, step.nibble});
            held_.clear();
            resume_ += shift;
            held_edge_ = now;
        }
        if (steps_.empty()) {
            if (program_.empty() || now < resume_) return;
            if (program_.front().kind == WAIT && now < wait_end()) return;
            Operation operation = program_.front();
            program_.pop_front();
            if (operation.kind == WAIT) {
                resume_ = std::max(resume_, wait_end(operation));
                return;
            }
            expand(operation, now);
        }
        while (!steps_.empty() && steps_.front().at == now) {
            Step step = steps_.front();
            steps_.pop_front();
            apply(step, now);
        }
    }

private:
    enum Kind { WRITE, READ, WAIT };
    struct Operation {
        Kind kind;
        uint32_t address;
        uint32_t value;
        Tick when;
        ReadDone done;
        const Tick* trigger = nullptr;
        const Tick* hold = nullptr;
        int hold_cycle = -1;
    };
    static constexpr int FETCH_CYCLE = 5;

    static Tick wait_end(const Operation& operation) {
        return operation.trigger ? *operation.trigger : operation.when;
    }
    Tick wait_end() const { return wait_end(program_.front()); }
    enum Action { SELECT, RELEASE, SCK_HIGH, SCK_LOW, DRIVE, FLOAT, FINISH };
    struct Step {
        Tick at;
        Action action;
        uint8_t nibble;
    };

    void expand(const Operation& operation, Tick now) {
        current_ = operation;
        value_ = 0;
        bool reading = operation.kind == READ;
        uint8_t command = reading ? 0x0B : 0x02;
        std::vector<uint8_t> nibbles = {uint8_t(command >> 4), uint8_t(command & 0xF)};
        for (int i = 3; i >= 0; i--) nibbles.push_back((operation.address >> (4 * i)) & 0xF);
        if (!reading)
            for (int i = 7; i >= 0; i--) nibbles.push_back((operation.value >> (4 * i)) & 0xF);
        int cycles = reading ? 18 : 14;

        // Lay out the transfer from CS_N low to the end of the high time
        Tick base = now;
        Tick phase = time_.ps(100000.0);
        steps_.push_back({base, SELECT, nibbles[0]});
        for (int c = 0; c < cycles; c++) {
            Tick rise = base + phase + 2 * phase * c;
            Tick fall = rise + phase;
            steps_.push_back({rise, SCK_HIGH, uint8_t(c)});
            steps_.push_back({fall, SCK_LOW, uint8_t(c)});
            if (c + 1 < static_cast<int>(nibbles.size()))
                steps_.push_back({fall + time_.ps(30000.0), DRIVE, nibbles[c + 1]});
            else if (reading && c == 5)
                steps_.push_back({fall + time_.ps(10000.0), FLOAT, 0});
        }
        Tick last_fall = base + 2 * phase * cycles;
        steps_.push_back({last_fall + time_.ps(50000.0), RELEASE, 0});
        steps_.push_back({last_fall + time_.ps(300000.0), FINISH, 0});
        resume_ = last_fall + time_.ps(300000.0);
        transfers_++;

        // Keep the held rising edge and all after it back, the last one of a write
        if (operation.hold) {
            int held_cycle = operation.hold_cycle >= 0 ? operation.hold_cycle : cycles - 1;
            size_t last_rise = 0;
            while (!(steps_[last_rise].action == SCK_HIGH && steps_[last_rise].nibble == held_cycle)) last_rise++;
            held_.assign(steps_.begin() + static_cast<std::ptrdiff_t>(last_rise), steps_.end());
            steps_.erase(steps_.begin() + static_cast<std::ptrdiff_t>(last_rise), steps_.end());
            hold_ = operation.hold;
        }
    }

    Tick held_release() const { return std::max(held_.front().at, *hold_ + time_.ps(1000.0)); }

    void apply(const Step& step, Tick now) {
        switch (step.action) {
        case SELECT:
            cs_n_ = 0;
            io_ = step.nibble;
            driving_ = true;
            break;
        case DRIVE:
            io_ = step.nibble;
            break;
        case FLOAT:
            driving_ = false;
            break;
        case SCK_HIGH:
            // Take the read data just before the rising edge
            if (current_.kind == READ && step.nibble >= 10) {
                uint8_t seen = resolve();
                value_ = (value_ << 4) | seen;
            }
            if (current_.kind == WRITE || step.nibble == FETCH_CYCLE) edge_ = now;
            sck_ = 1;
            break;
        case SCK_LOW:
            sck_ = 0;
            break;
        case RELEASE:
            cs_n_ = 1;
            driving_ = false;
            io_ = 0xF;
            break;
        case FINISH:
            if (transfer_done_)
                transfer_done_(current_.kind == READ, current_.address, current_.kind == READ ? value_ : current_.value,
                               edge_);
            if (current_.kind == READ && current_.done) current_.done(current_.address, value_, now);
            break;
        }
        if (!driving_) io_ = resolve();
    }

    // Bus value with the FPGA's drivers and weak pull-ups elsewhere
    uint8_t resolve() const { return ((io_out_ & io_enable_) | (~io_enable_ & 0xF)) & 0xF; }

    uint8_t& sck_;
    uint8_t& cs_n_;
    uint8_t& io_;
    const uint8_t& io_out_;
    const uint8_t& io_enable_;
    const Timebase& time_;
    std::deque<Operation> program_;
    std::deque<Step> steps_;
    Operation current_{WRITE, 0, 0, 0, nullptr};
    uint32_t value_ = 0;
    bool driving_ = false;
    Tick resume_ = 0;
    int transfers_ = 0;
    std::deque<Step> held_;
    const Tick* hold_ = nullptr;
    Tick held_edge_ = NEVER;
    Tick edge_ = NEVER;
    TransferDone transfer_done_;
};
