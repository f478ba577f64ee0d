#!/bin/bash
# Hand-off view read-back

set -u
if [ $# -ne 2 ]; then
    echo "usage: $0 HANDOFF_DIR WORK_DIR" >&2
    exit 2
fi
HANDOFF=$(realpath "$1")
WORK=$(realpath -m "$2")
SCRIPTS=$(dirname "$(realpath "$0")")
THREADS=${THREADS:-4}
VIEWS=${VIEWS_DIR:-build/views}
VIEWS=$(realpath "$VIEWS")
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
STA=${READBACK_STA:-sta}
OPENROAD=${READBACK_OPENROAD:-openroad}
CELL_LIBS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
SRAM_MACROS="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"
PLATFORM_LEFS=$FLOW_HOME/platforms/sky130hd/lef
started=$(date +%s)

rm -rf "$WORK"
mkdir -p "$WORK"

# Check that every view is there
echo "readback: step 0, files in $HANDOFF"
FILES="spadebill.lef spadebill.gds spadebill.def spadebill.odb
    spadebill_func_ss_100C_1v60.lib spadebill_func_tt_025C_1v80.lib spadebill_func_ff_n40C_1v95.lib
    spadebill_shift_ss_100C_1v60.lib spadebill_shift_ff_n40C_1v95.lib
    spadebill.v spadebill_pg.v spadebill_max.spef spadebill_nom.spef spadebill_min.spef
    spadebill_func.sdc spadebill_shift.sdc MANIFEST.tsv"
missing=0
for file in $FILES; do
    if [ ! -s "$HANDOFF/$file" ]; then
        echo "readback: FAIL $file is missing or empty"
        missing=1
    elif [ "$file" != MANIFEST.tsv ] && ! grep -q -F "$file" "$HANDOFF/MANIFEST.tsv" 2>/dev/null; then
        echo "readback: FAIL $file is not listed in MANIFEST.tsv"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    echo "readback: FAIL, views are missing"
    exit 1
fi
echo "readback: all $(echo $FILES | wc -w) files present and listed"

# Write one session's command line
session() {
    local name=$1
    shift
    echo "env $* READBACK_TABLE=$WORK/$name.txt $STA -exit -no_init -threads 1 $SCRIPTS/readback_timing.tcl" \
        "> $WORK/$name.log 2>&1; echo \$? > $WORK/$name.status; grep -h '^readback:' $WORK/$name.log | tail -n 1"
}

# Abstract, with the kit's technology and cell abstracts and the SRAM views
{
    echo "env READBACK_KIT_LEFS=\"$PLATFORM_LEFS/sky130_fd_sc_hd.tlef $PLATFORM_LEFS/sky130_fd_sc_hd_merged.lef $(echo $VIEWS/*.lef)\"" \
        "READBACK_LEF=$HANDOFF/spadebill.lef READBACK_TABLE=$WORK/layout.txt" \
        "$OPENROAD -exit -no_init -threads 1 $SCRIPTS/readback_layout.tcl > $WORK/layout.log 2>&1;" \
        "echo \$? > $WORK/layout.status; grep -h '^readback:' $WORK/layout.log | tail -n 1"

    # Flat runs, one corner a session, with the kit's cells and the SRAM views.
    # The SRAMs have typical Liberty alone, so the kit's serves at tt.
    for corner in ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80; do
        case $corner in
            ss_*) spef=spadebill_max.spef ;;
            ff_*) spef=spadebill_min.spef ;;
            tt_*) spef=spadebill_nom.spef ;;
        esac
        if [ $corner = tt_025C_1v80 ]; then
            sram_libs=$(for macro in $SRAM_MACROS; do echo -n "$SRAM_LIBS/${macro}_TT_1p8V_25C.lib "; done)
            modes=func
        else
            sram_libs=$(ls $VIEWS/*_$corner.lib | grep -v _flow.lib | tr '\n' ' ')
            modes="func shift"
        fi
        libs="$CELL_LIBS/sky130_fd_sc_hd__$corner.lib $sram_libs"
        for mode in $modes; do
            session flat_${mode}_$corner READBACK_ROLE=flat "READBACK_LIBS=\"$libs\"" \
                READBACK_NETLIST=$HANDOFF/spadebill.v READBACK_SPEF=$HANDOFF/$spef \
                READBACK_SDC=$HANDOFF/spadebill_$mode.sdc
        done
    done
} > "$WORK/flat_sessions.sh"

# Model runs, the corner's model alone, with the reference pins' latencies
# from the flat run
for model in func_ss_100C_1v60 func_tt_025C_1v80 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95; do
    session model_$model READBACK_ROLE=model READBACK_LIBS=$HANDOFF/spadebill_$model.lib \
        READBACK_NETLIST=$HANDOFF/spadebill.v READBACK_SDC=$HANDOFF/spadebill_${model%%_*}.sdc \
        READBACK_LATENCY=$WORK/flat_$model.txt
done > "$WORK/model_sessions.sh"

echo "readback: running $(cat "$WORK"/*_sessions.sh | wc -l) sessions, $THREADS at a time, logs in $WORK"
for phase in flat model; do
    tr '\n' '\0' < "$WORK/${phase}_sessions.sh" | xargs -0 -P "$THREADS" -I{} bash -c '{}'
done

python3 "$SCRIPTS/readback_compare.py" --handoff "$HANDOFF" --work "$WORK"
status=$?
echo "readback: $(( $(date +%s) - started )) s"
exit $status
