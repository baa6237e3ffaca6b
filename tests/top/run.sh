#!/bin/bash
# Top-level test run
set -euo pipefail

# The whole script is one function, so an edit while a case runs does not
# change the commands that bash has still to read
main() {

    case_name=${1:?usage: run.sh CASE | ci | ci_b | full | --list SET}
    root=$(cd "$(dirname "$0")/../.." && pwd)

    # Named sets run one case after another and fail if any case fails
    ci_cases=(short_a link_short_loss reset_solver message_bad_fcs failover_link_down link_clock_wander
        link_eyes sync_trial_452_a rx0_clock_stop_reads sync_marker_late_a sync_wobble_minus_one_a
        meter_path_down_a)
    full_cases=(short_a three_slots_a frame_wrap_a link_clock_loss link_short_loss reset_link_l reset_datapath
        reset_solver reset_tx reset_rx0 reset_rx0_mid_frame solver_reset_mid_slot reset_link_r reset_rx1
        reset_board reset_board_mid_transfer reset_ref_lock failover_silent failover_link_down
        message_worst_case_schedule message_bad_fcs
        late_weights message_back_to_back message_at_boundary link_long_loss link_clock_wander link_join_margin
        reset_datapath_during_copy slot_sync_step slot_sync_glitch
        short_b three_slots_b frame_wrap_b link_clock_loss_b message_bad_fcs_b port_link_down_b
        reset_link_l_b reset_link_r_b reset_datapath_b reset_solver_b reset_tx_b reset_rx0_b reset_rx1_b reset_board_b
        b_reorder_overrun b_beam_disagree b_port0_link_down full_frame_a full_frame_b
        mdio_phy_setup trx_spi_access trx_spi_reset_link_l trx_spi_reset_link_r)

    # Extended CP
    ext_cases=(short_a_ext three_slots_a_ext link_clock_loss_ext link_short_loss_ext reset_link_l_ext
        reset_link_r_ext reset_datapath_ext reset_solver_ext solver_reset_mid_slot_ext reset_tx_ext reset_rx0_ext
        reset_rx1_ext reset_board_ext late_weights_ext failover_silent_ext failover_link_down_ext
        message_worst_case_schedule_ext message_bad_fcs_ext message_back_to_back_ext message_at_boundary_ext
        short_b_ext three_slots_b_ext link_clock_loss_b_ext reset_link_l_b_ext reset_link_r_b_ext
        reset_datapath_b_ext reset_solver_b_ext reset_tx_b_ext reset_rx0_b_ext reset_rx1_b_ext reset_board_b_ext
        message_bad_fcs_b_ext full_frame_a_ext full_frame_b_ext)
    full_cases+=("${ext_cases[@]}")

    # Changes of CP mode in mid-traffic
    mode_cases=(cp_change_to_ext_a cp_change_to_normal_a cp_change_to_ext_b cp_change_to_normal_b
        cp_change_sync_step cp_change_sync_step_b cp_change_sync_step_split_b cp_change_link_rejoin
        cp_change_link_rejoin_b cp_change_late_weights cp_change_late_weights_to_normal)
    full_cases+=("${mode_cases[@]}")

    # Steps of slot_sync inside a symbol
    realign_cases=(sync_step_split_a sync_step_split_sym0_b sync_step_split_b_ext)
    full_cases+=("${realign_cases[@]}")

    # Malformed DU messages, receive faults, and failover back and from power-on
    fault_cases=(message_faults rx_errors failover_back failover_power_on failover_power_on_no_rxc
        message_faults_b rx_errors_b failover_back_b port0_down_power_on_b)
    full_cases+=("${fault_cases[@]}")

    # Move back to port 0 in extended CP
    failback_cases=(failover_back_ext)
    full_cases+=("${failback_cases[@]}")

    # Lane eyes and frame-lane errors
    link_cases=(link_eyes link_frame_errors link_reset_first_read link_eyes_b link_frame_error_burst)
    full_cases+=("${link_cases[@]}")

    # Steps of slot_sync at every phase to the sample grid, edges moving by a
    # cycle, and a step that is not a whole number of samples
    grid_cases=(sync_phase_a sync_phase_a_ext sync_phase_b sync_phase_b_ext sync_wobble_a sync_wobble_a_ext
        sync_wobble_b sync_wobble_b_ext sync_trial_452_a sync_trial_452_a_ext sync_trial_452_b sync_trial_452_b_ext
        sync_trial_452_fixed_a sync_trial_452_fixed_a_ext sync_trial_452_fixed_b sync_trial_452_fixed_b_ext)
    full_cases+=("${grid_cases[@]}")

    # Counter reads of rx0 across a stop of its RXC
    late_copy_cases=(rx0_clock_stop_reads rx0_clock_stop_reads_b)
    full_cases+=("${late_copy_cases[@]}")

    # Transceivers that round a step the other way from the timer, and edges
    # two cycles either side of phases -1 and 0
    marker_cases=(sync_marker_early_a sync_marker_late_a sync_marker_early_b sync_marker_late_b
        sync_wobble_minus_one_a sync_wobble_minus_one_b_ext sync_wobble_zero_a_ext sync_wobble_zero_b)
    full_cases+=("${marker_cases[@]}")

    # Markers one sample off with a side's join fill at a limit of the join margin
    marker_limit_cases=(sync_marker_limit_late_a sync_marker_limit_early_a sync_marker_latency_late_a
        sync_marker_latency_early_a)
    full_cases+=("${marker_limit_cases[@]}")

    # Path power and overload against the model
    meter_cases=(meter_path_down_a meter_clipping_a meter_side_lost_a meter_reset_a meter_boundary_a
        meter_filter_change_a meter_ext_a meter_path_down_b meter_ext_b)
    full_cases+=("${meter_cases[@]}")

    # Settings written in mid-slot and joins off a slot's first sample
    mid_slot_cases=(join_in_last_symbol_a join_in_last_symbol_b join_in_first_cp_a join_in_first_cp_b
        path_gain_change_a path_gain_change_b smoothing_change_a)
    full_cases+=("${mid_slot_cases[@]}")
    ci_b_cases=(short_b rx0_clock_stop_reads_b meter_path_down_b)

    # Print a named set, one case per line, for the release run and the coverage report
    if [ "$case_name" = --list ]; then
        case ${2:-} in
            ci) printf '%s\n' "${ci_cases[@]}" ;;
            ci_b) printf '%s\n' "${ci_b_cases[@]}" ;;
            full) printf '%s\n' "${full_cases[@]}" ;;
            *) echo "usage: run.sh --list ci | ci_b | full" >&2; exit 2 ;;
        esac
        exit 0
    fi
    if [ "$case_name" = ci ] || [ "$case_name" = ci_b ] || [ "$case_name" = full ]; then
        case $case_name in
            ci) cases=("${ci_cases[@]}") ;;
            ci_b) cases=("${ci_b_cases[@]}") ;;
            *) cases=("${full_cases[@]}") ;;
        esac
        failed=()
        for name in "${cases[@]}"; do
            echo "run: case $name"
            mkdir -p "${TOP_BUILD:-$root/build/test_top}"
            "$0" "$name" > "${TOP_BUILD:-$root/build/test_top}/$name.log" 2>&1 || failed+=("$name")
            tail -1 "${TOP_BUILD:-$root/build/test_top}/$name.log"
        done
        echo "run: ${#cases[@]} cases, ${#failed[@]} failed${failed[*]:+: ${failed[*]}}"
        [ ${#failed[@]} -eq 0 ]
        exit
    fi
    here=$root/tests/top
    build=${TOP_BUILD:-$root/build/test_top}
    top_module=${TOP_MODULE:-ulc_top}
    variant=${VARIANT:-a}
    top_source=${TOP_SOURCE:-$(find "$root/rtl" -name "$top_module.sv" | head -1)}
    case_dir=$build/$case_name
    mkdir -p "$build"

    # Generate the stimulus from the model
    echo "run: generating $case_name"
    PYTHONPATH=$root/model python3 "$here/gen_stimulus.py" "$case_name" "$case_dir" || {
        echo "top $case_name: 0 passed, 1 failed"
        exit 1
    }

    # Take the variant from the case unless VARIANT is given
    if [ -z "${VARIANT:-}" ]; then
        variant=$(awk '$1 == "variant" {print tolower($2)}' "$case_dir/timeline.txt")
        variant=${variant:-a}
    fi
    echo "run: variant $variant"

    # Check for the top level
    if [ ! -f "$top_source" ]; then
        echo "run: missing top level $top_module.sv under rtl"
        echo "top $case_name: 0 passed, 1 failed"
        exit 1
    fi

    # Collect the sources, packages first
    packages=(rtl/common/ulc_pkg.sv rtl/shell/fft/fft_pkg.sv rtl/variant_a/solver/solver_pkg.sv)
    models=()
    while read -r model; do
        models+=("$model")
    done < <(cd "$root" && find rtl/sim -name '*.sv' | sort)
    libraries=()
    override=${RTL_OVERRIDE:-}
    if [ -n "$override" ]; then
        libraries+=(-y "$override")
    fi
    while read -r folder; do
        libraries+=(-y "$folder")
    done < <(cd "$root" && find rtl -type d | sort)
    harness=("$here/tb_top.sv" "$here/reset_checks.sv" "$here/tb_top.cpp" "$here/driver.h" "$here/sync_edges.h" "$here/transceiver.h" "$here/rgmii.h"
        "$here/mdio_phy.h" "$here/qspi_master.h" "$here/link_checks.sv" "$here/link_health.h")

    # Build once per content of the sources, harness and this script
    # Extra Verilator arguments, such as coverage or the cell models of a netlist
    read -r -a extra <<< "${TOP_VERILATOR_EXTRA:-}"

    # Hash the files among the extra arguments too, such as the netlist's cell models
    hash=$( (cd "$root" && find rtl -name '*.sv' -o -name '*.hex' | sort | xargs cat; cat "$top_source" "${harness[@]}" "$0"; [ -z "$override" ] || cat "$override"/*.sv; echo "variant $variant ${extra[*]}"
        for argument in "${extra[@]}"; do [ ! -f "$argument" ] || cat "$argument"; done) \
        | sha256sum | cut -c1-16)
    obj=$build/obj_${top_module}_$hash

    # Leave out the reset probes for a top level without the domain reset names
    defines=()
    if [ "${TOP_PROBES:-1}" = 0 ]; then
        defines+=(-DNO_PROBES)
        obj=${obj}_no_probes
    fi

    # Build variant B with the top level's parameter
    if [ "$variant" = b ]; then
        defines+=(-GVARIANT_B=1)
    fi

    # Hold a lock so that runs started together share one build
    exec 9> "$obj.lock"
    flock 9
    if [ -x "$obj/Vtop" ]; then
        echo "run: using the build in $obj"
    else
        echo "run: building $top_module into $obj"
        start=$(date +%s)
        (cd "$root" && verilator --cc --exe --build --timing -j 2 \
            --prefix Vtop --top-module tb_top -DTOP_MODULE="$top_module" "${defines[@]}" --pins-inout-enables \
            --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -CFLAGS "-O2 -std=c++17" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
            -Mdir "$obj" -o Vtop "${libraries[@]}" "${extra[@]}" \
            "${packages[@]}" "${models[@]}" "$top_source" "$here/reset_checks.sv" "$here/link_checks.sv" "$here/tb_top.sv" "$here/tb_top.cpp") > "$build/build_$hash.log" 2>&1 || {
            tail -40 "$build/build_$hash.log"
            echo "run: build failed, log in $build/build_$hash.log"
            echo "top $case_name: 0 passed, 1 failed"
            exit 1
        }
        echo "run: built in $(( $(date +%s) - start )) s"
    fi
    flock -u 9

    # Run from the checkout, where the ROM files are found
    echo "run: running $case_name"
    cd "$root"
    set +e
    # The message fault cases take about 650 s on a loaded machine, more with coverage
    timeout "${TOP_TIMEOUT:-2400}" "$obj/Vtop" +case_dir="$case_dir" ${TOP_ARGS:-} 2>&1 | tee "$case_dir/run.log"
    status=${PIPESTATUS[0]}
    set -e
    if [ "$status" -eq 124 ]; then
        echo "run: $case_name timed out"
        echo "top $case_name: 0 passed, 1 failed"
    fi

    # Measure the SINR of the received frames where the case keeps a reference
    if [ "$status" -ne 124 ] && [ -f "$case_dir/sinr_reference.npz" ]; then
        echo "run: measuring the SINR of $case_name"
        PYTHONPATH=$root/model python3 "$here/check_sinr.py" "$case_dir" || status=1
    fi

    # Replay the meter model against the reads where the case has a meter plan
    if [ "$status" -ne 124 ] && [ -f "$case_dir/meter_plan.json" ]; then
        echo "run: checking the meter reads of $case_name"
        PYTHONPATH=$root/model python3 "$here/check_meter.py" "$case_dir" || status=1
    fi
    exit "$status"
}

main "$@"
