#!/bin/sh
# Check byte bench of the release 1.1 result port (Icarus Verilog), on the copy made by make eco-src
set -u

cd "$(dirname "$0")/../.."
rtl=${1:-build/eco/src/rtl/result_port.sv}
out=${BUILD_DIR:-build/unit}/crc
mkdir -p "$out"

if [ ! -f "$rtl" ]; then
    echo "FAIL result_port_crc: $rtl not found, run make eco-src first"
    exit 1
fi

if ! iverilog -g2012 -o "$out/result_port_crc.vvp" tests/unit/result_port_crc_tb.sv "$rtl" > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "FAIL result_port_crc: does not compile"
    exit 1
fi

# both phases of the res_clk divider, each with its own seed
status=0
for run in "0 1" "1 2"; do
    set -- $run
    log="$out/phase$1.log"
    timeout 60 vvp -n "$out/result_port_crc.vvp" "+phase=$1" "+seed=$2" > "$log" 2>&1
    if grep -q "^PASS" "$log" && ! grep -q "ERROR" "$log"; then
        grep "^PASS" "$log"
    else
        grep -E "ERROR|FAIL" "$log" | head -20
        echo "FAIL result_port_crc_tb +phase=$1 +seed=$2"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "PASS result_port_crc: $rtl"
else
    echo "FAIL result_port_crc: $rtl"
fi
exit $status
