#!/bin/bash
# Closure ECO rounds of hpf on the routed database. Each round (flow/eco.tcl) repairs on the extracted
# parasitics of its input, routes the changed nets, repairs antennas and extracts its own result; a
# further round runs only where that extraction shows a pin over a limit or a negative slack, up to
# ECO_ROUNDS. The last round's database is the ECO's result, build/flow/eco.odb.
set -eo pipefail
: "${ECO_ROUNDS:?}" "${BUILD_DIR:?}" "${OPENROAD_RUN:?}"
input=antenna
for round in $(seq 1 "$ECO_ROUNDS"); do
    output=eco_$round
    rm -f "$BUILD_DIR/$output.odb" "$BUILD_DIR/${output}_summary.txt"
    ECO_IN=$input ECO_OUT=$output $OPENROAD_RUN flow/eco.tcl
    summary=$BUILD_DIR/${output}_summary.txt
    misses=$(sed -n 's/^misses \([0-9][0-9]*\)$/\1/p' "$summary")
    if [ -z "$misses" ]; then
        echo "eco: $summary has no line of misses" >&2
        exit 1
    fi
    input=$output
    echo "eco: round $round leaves $misses misses"
    [ "$misses" -eq 0 ] && break
done
for suffix in .def _summary.txt _setup.rpt _hold.rpt _antennas.rpt; do
    cp "$BUILD_DIR/$input$suffix" "$BUILD_DIR/eco$suffix"
done
cp "$BUILD_DIR/$input.odb" "$BUILD_DIR/eco.odb"
