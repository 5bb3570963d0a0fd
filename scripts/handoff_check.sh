#!/usr/bin/env bash
# Checks of the hand-off views
#
# The views come from HANDOFF_DIR unless HANDOFF_LEF, HANDOFF_GDS,
# HANDOFF_NETLIST, HANDOFF_MODELS or HANDOFF_SDC (MODE for the mode) name
# others, as the planted faults do. HANDOFF_REUSE_FLAT and
# HANDOFF_REUSE_SOURCE take the timing of the views themselves from an
# earlier run in HANDOFF_FLAT_DIR and the work folder.
# GRADE, as the Makefile exports it, picks the speed grade's constraints.
set -u
cd "$(dirname "$0")/.."

kind=$1
dir=$HANDOFF_DIR
lef=${HANDOFF_LEF:-$dir/wre_engine.lef}
gds=${HANDOFF_GDS:-$dir/wre_engine.gds}
netlist=${HANDOFF_NETLIST:-$dir/wre_engine.v}
models=${HANDOFF_MODELS:-$dir/wre_engine_ss.lib $dir/wre_engine_ff.lib}
sdc=${HANDOFF_SDC:-$dir/wre_engine.MODE.sdc}
work=${HANDOFF_WORK:-$dir/check}
flat_dir=${HANDOFF_FLAT_DIR:-$work}
threads=${CHECK_THREADS:-2}
jobs=${CHECK_JOBS:-2}
mkdir -p "$work"

# Fail on a view that is not there, instead of building it
need() {
    for path in "$@"; do
        [ -s "$path" ] || { echo "ERROR missing $path"; exit 2; }
    done
}

# Port timing of the flat macro at one corner, for the model check
flat_figures() {
    local corner=$1 libs=$2
    local out=$flat_dir/flat_$corner.tsv
    if [ -n "${HANDOFF_REUSE_FLAT:-}" ] && [ -s "$out" ]; then
        echo "Reusing $out"
        return 0
    fi
    echo "Timing the flat macro at $corner"
    VIEW=flat OUT=$out LIBS="$libs" NETLIST=$dir/wre_engine.v TOP_SPEF=$dir/wre_engine.spef \
    TILE_SPEF=$dir/wre_tile.spef SDC=$dir/wre_engine.func.sdc \
      sta -no_init -exit -threads "$threads" scripts/model_figures.tcl > "$flat_dir/flat_$corner.log" 2>&1
    local code=$?
    grep -E '^(ERROR|Wrote)' "$flat_dir/flat_$corner.log"
    return $code
}

case $kind in
lef)
    need "$lef" "$netlist" "$TOP_DEF"
    openroad -python -exit scripts/check_lef.py --lef "$lef" --tech-lef $TECH_LEF --lefs $TOP_LEFS \
      --def "$TOP_DEF" --netlist "$netlist" --top-layer "$TOP_LAYER" 2>&1 | grep -v '^\[INFO\|^\[WARNING ORD-0039'
    exit "${PIPESTATUS[0]}"
    ;;
gds)
    need "$gds" "$netlist" "$TOP_DEF"
    python3 scripts/check_gds.py --gds "$gds" --netlist "$netlist" --def "$TOP_DEF" --empty "$GDS_EMPTY"
    ;;
netlist)
    need "$netlist"
    LIBS="$SLOW_LIBS" LEFS="$TOP_LEFS $TILE_LEFS" NETLIST=$netlist \
      sta -no_init -exit -threads "$threads" scripts/check_netlist.tcl 2>&1 | grep -E '^(PASS|FAIL|ERROR|NETLIST|Read|Error)|not found'
    exit "${PIPESTATUS[0]}"
    ;;
model)
    need $models "$dir/wre_engine.v" "$dir/wre_engine.spef" "$dir/wre_tile.spef" "$dir/wre_engine.func.sdc"

    # Both corners' flat timing at once, then each model against its corner
    flat_figures ss "$SLOW_LIBS" & slow=$!
    flat_figures ff "$FAST_LIBS" & fast=$!
    wait $slow || { echo "ERROR the flat timing at SS did not run"; exit 2; }
    wait $fast || { echo "ERROR the flat timing at FF did not run"; exit 2; }
    worst=0
    for model in $models; do
        corner=$(basename "$model" .lib)
        corner=${corner##*_}
        python3 scripts/check_models.py --model "$model" --flat-figures "$flat_dir/flat_$corner.tsv" \
          --netlist "$dir/wre_engine.v" --sdc "$dir/wre_engine.func.sdc" --work "$work/models" \
          --exempt rst_n presetn
        code=$?
        [ $code -gt $worst ] && worst=$code
    done
    exit $worst
    ;;
sdc)
    for mode in ${HANDOFF_MODES:-func shift}; do need "${sdc//MODE/$mode}"; done
    reuse=()
    [ -n "${HANDOFF_REUSE_SOURCE:-}" ] && reuse=(--reuse-source)
    python3 scripts/check_sdc.py --source constraints/wre_engine${CLOCK_SUFFIX-${GRADE:+_$GRADE}}.MODE.sdc --plain "$sdc" \
      --modes ${HANDOFF_MODES:-func shift} --lefs $TOP_LEFS --slow-libs $TOP_SLOW_LIBS \
      --fast-libs $TOP_FAST_LIBS --def "$TOP_DEF" --spef "${TOP_DEF%.def}.spef" --work "$work/sdc" \
      --jobs $((2 * jobs)) --threads 1 "${reuse[@]}"
    ;;
*)
    echo "ERROR unknown check $kind"
    exit 2
    ;;
esac
