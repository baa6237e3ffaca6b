# Units and images
import glob
import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def sources(*folders):
    files = []
    for folder in folders:
        found = sorted(glob.glob(os.path.join(ROOT, folder, "*.sv")))
        packages = [path for path in found if path.endswith("_pkg.sv")]
        files += packages + [path for path in found if path not in packages]
    return [os.path.relpath(path, ROOT) for path in files]


COMMON = ["rtl/common/ulc_pkg.sv"] + [path for path in sources("rtl/common")
                                      if path != "rtl/common/ulc_pkg.sv"]

ROMS = ["rtl/rom/rot.hex", "rtl/rom/twiddle.hex", "rtl/rom/recip.hex", "rtl/rom/build.hex"]

UNITS = {
    "clocks":    {"top": "clock_reset", "files": sources("rtl/shell/clocks")},
    "link":      {"top": "link_receiver", "files": sources("rtl/shell/link")},
    "timer":     {"top": "timer_block", "files": sources("rtl/shell/timer")},
    "frontend":  {"top": "frontend", "files": sources("rtl/shell/frontend"), "roms": ROMS[:1],
                  "flops": "plain"},
    "fft":       {"top": "fft2048", "files": sources("rtl/shell/fft"), "roms": ROMS[1:2]},
    "combiner":  {"top": "combiner", "files": sources("rtl/shell/combiner")},
    "port_select": {"top": "port_select", "files": sources("rtl/shell/port_select")},
    "fronthaul": {"top": "fronthaul", "files": sources("rtl/shell/fronthaul")},
    "control":   {"top": "control_block", "files": sources("rtl/shell/control"), "roms": ROMS[3:]},
    "variant_a": {"top": "variant_a",
                  "files": sources("rtl/variant_a/solver", "rtl/variant_a/estimator",
                                   "rtl/variant_a/buffer", "rtl/variant_a/top"),
                  "roms": ROMS[2:3]},
    "variant_b": {"top": "variant_b", "files": sources("rtl/shell/combiner", "rtl/variant_b")},
}

# Flip-flop mapping of synth_ecp5 without its synchronous set and reset
# cells, which leaves each such flop's reset in a LUT. Every flip-flop of a
# PLC tile shares one set/reset signal, so a rectangle at two thirds of its
# flip-flops with a few flops of their own reset signal can leave one with
# no tile to go to, and the static placer's legaliser then searches without
# end (runs/placement_flow.md).
PLAIN_FLOPS = ("opt_clean; "
               "dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r; "
               "opt_merge; techmap -D NO_LUT -map +/lattice/cells_map_trellis.v; opt_expr -undriven -mux_undef; "
               "simplemap; lattice_gsr; attrmvcp -copy -attr syn_useioff; opt_clean")


def synth_command(name, top):
    """synth_ecp5 for a unit, with the unit's own flip-flop mapping"""
    if UNITS.get(name, {}).get("flops") == "plain":
        return (f"synth_ecp5 -nowidelut -top {top} -run :map_ffs; {PLAIN_FLOPS}; "
                f"synth_ecp5 -nowidelut -top {top} -run map_luts:")
    return f"synth_ecp5 -nowidelut -top {top}"


SHELL = ["clocks", "link", "timer", "frontend", "fft", "combiner", "port_select", "fronthaul", "control"]

# Instance prefixes of each shell unit in the flattened image, and of the
# variant. Every cell of an image belongs to exactly one of them.
SHELL_INSTANCES = {
    "clocks":      ["u_clock_reset."],
    "timer":       ["u_timer."],
    "link":        ["u_link."],
    "frontend":    ["u_frontend_l.", "u_frontend_r."],
    "fft":         ["u_fft_l.", "u_fft_r."],
    "combiner":    ["u_combiner."],
    "port_select": ["u_port_select."],
    "fronthaul":   ["u_fronthaul_0.", "u_fronthaul_1."],
    "control":     ["u_control."],
}

VARIANT_INSTANCE = "u_variant."

# Both images share the glue top, which picks its variant by parameter
IMAGES = {
    "a": {"top": "ulc_top", "parameters": {"VARIANT_B": 0}, "units": SHELL + ["variant_a"],
          "glue": sources("rtl/top")},
    "b": {"top": "ulc_top", "parameters": {"VARIANT_B": 1}, "units": SHELL + ["variant_b"],
          "glue": sources("rtl/top")},
}
