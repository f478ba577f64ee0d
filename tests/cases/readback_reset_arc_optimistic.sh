#!/bin/bash
# Functional ss model whose rst_core_n recovery arcs are 0.1 ns shorter, so
# that it reads 100 ps more slack than flat timing at that pin

set -e
SOURCE=$1
DEST=$2
source "$(dirname "$0")/readback_views.sh"
link_views spadebill_func_ss_100C_1v60.lib

awk -v step=0.1 '
    /^ *pin\(/ { inside = index($0, "pin(\"rst_core_n\")") > 0 }
    inside && /^ *values\("-?[0-9.]+"\);/ {
        match($0, /"-?[0-9.]+"/)
        value = substr($0, RSTART + 1, RLENGTH - 2)
        sub(/"-?[0-9.]+"/, sprintf("\"%.5f\"", value - step))
        changed++
    }
    { print }
    END { if (!changed) exit 1 }' \
    "$SOURCE/spadebill_func_ss_100C_1v60.lib" > "$DEST/spadebill_func_ss_100C_1v60.lib"
echo "readback case: spadebill_func_ss_100C_1v60.lib with the rst_core_n arcs 0.1 ns shorter"
diff "$SOURCE/spadebill_func_ss_100C_1v60.lib" "$DEST/spadebill_func_ss_100C_1v60.lib" | grep '^>' | sed 's/^/  /'
