// Harness drivers and time base
#pragma once

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <limits>
#include <string>
#include <vector>

using Tick = uint64_t;
constexpr Tick NEVER = std::numeric_limits<Tick>::max();

struct Timebase {
    double ticks_per_ps = 1000.0;

    Tick ps(double value) const { return static_cast<Tick>(std::llround(value * ticks_per_ps)); }
    double to_ps(Tick value) const { return value / ticks_per_ps; }
    double to_us(Tick value) const { return value / ticks_per_ps / 1e6; }
};

// An driver drives pins at its own event times and looks at outputs after
// every evaluation of the design
class Driver {
public:
    virtual ~Driver() = default;
    virtual Tick next() const = 0;
    virtual void fire(Tick now) = 0;
    virtual void observe(Tick) {}
};

// Free-running clock with a frequency offset in ppm
class ClockSource : public Driver {
public:
    ClockSource(uint8_t& pin, double hz, double ppm, const Timebase& time, double origin_ps = 0.0)
        : pin_(pin), origin_(time.ps(origin_ps)) {
        half_ = 0.5e12 / (hz * (1.0 + ppm * 1e-6)) * time.ticks_per_ps;
        pin_ = 0;
        next_ = origin_;
    }

    Tick next() const override { return next_; }

    void fire(Tick now) override {
        if (now != next_) return;
        bool stopped = now >= stop_from_ && now < stop_to_;
        pin_ = (edges_ % 2 == 0 && !stopped) ? 1 : 0;
        edges_++;
        next_ = origin_ + static_cast<Tick>(std::llround(edges_ * half_));
    }

    // Hold the pin low for a while, keeping the phase of later edges
    void stop(Tick from, Tick to) {
        stop_from_ = from;
        stop_to_ = to;
    }

private:
    uint8_t& pin_;
    Tick origin_;
    Tick stop_from_ = NEVER;
    Tick stop_to_ = NEVER;
    double half_;
    uint64_t edges_ = 0;
    Tick next_;
};

// Level changes of one pin at fixed times
class PinSchedule : public Driver {
public:
    PinSchedule(uint8_t& pin, uint8_t initial) : pin_(pin) { pin_ = initial; }

    void add(Tick when, uint8_t value) {
        // Keep the changes in time order
        auto position = changes_.begin() + index_;
        while (position != changes_.end() && position->first <= when) ++position;
        changes_.insert(position, {when, value});
    }

    Tick next() const override { return index_ < changes_.size() ? changes_[index_].first : NEVER; }

    void fire(Tick now) override {
        while (index_ < changes_.size() && changes_[index_].first == now) pin_ = changes_[index_++].second;
    }

private:
    uint8_t& pin_;
    std::vector<std::pair<Tick, uint8_t>> changes_;
    size_t index_ = 0;
};
