#!/bin/sh
# Unit benches of the scheduler, tracker and result port (Icarus Verilog)
# Arguments name the benches to run, all three by default. SOURCE picks the
# folder of rtl/ and model/ and TRACKER_CASES the tracker's vectors, e.g.
# SOURCE=build/r2/src TRACKER_CASES=tests/cases/r2/tracker sh tests/unit/run_ctrl.sh tracker
set -u

cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build/unit}/ctrl
src=${SOURCE:-.}
tracker_cases=${TRACKER_CASES:-tests/cases/tracker}
mkdir -p "$out"
benches=${*:-tracker scheduler result_port}
status=0

case " $benches " in
    *" tracker "*) python3 tests/unit/tracker_cases.py --check --source "$src" --out "$tracker_cases" || status=1 ;;
esac

bench() {
    name=$1
    shift
    case " $benches " in
        *" $name "*) ;;
        *) return ;;
    esac
    if ! iverilog -g2012 -o "$out/$name.vvp" "tests/unit/${name}_tb.sv" "$@" > "$out/$name.compile.log" 2>&1; then
        cat "$out/$name.compile.log"
        echo "FAIL $name: does not compile"
        status=1
        return
    fi
    for plusarg in $RUNS; do
        timeout 60 vvp -n "$out/$name.vvp" "$plusarg" > "$out/$name.log" 2>&1
        grep -q "^PASS" "$out/$name.log" && ! grep -q "ERROR" "$out/$name.log"
        if [ $? -ne 0 ]; then
            grep -E "ERROR|FAIL" "$out/$name.log" | head -20
            echo "FAIL $name $plusarg"
            status=1
        else
            grep "^PASS" "$out/$name.log"
        fi
    done
}

# release 2.0 fits without the FIT table
tracker_rtl="$src/rtl/tracker.sv $src/rtl/tracker_divider.sv"
if [ -f "$src/rtl/tracker_fit_table.sv" ]; then
    tracker_rtl="$tracker_rtl $src/rtl/tracker_fit_table.sv"
fi

RUNS="+cases=$tracker_cases/"
bench tracker $tracker_rtl
RUNS="+none"
bench scheduler "$src/rtl/scheduler.sv"
RUNS="+phase=0 +phase=1"
bench result_port "$src/rtl/result_port.sv"

exit $status
