#!/bin/bash
# Functional ss model with the ff model's name and conditions, so that only
# its timing gives it away

set -e
SOURCE=$1
DEST=$2
source "$(dirname "$0")/readback_views.sh"
link_views spadebill_func_ff_n40C_1v95.lib

sed -e 's/spadebill_func_ss_100C_1v60/spadebill_func_ff_n40C_1v95/g' \
    -e 's/^\( *nom_temperature *: *\)[-0-9.]*/\1-40.0/' \
    -e 's/^\( *nom_voltage *: *\)[-0-9.]*/\11.95/' \
    -e 's/^\( *voltage_map *( *"\?VDD"\? *, *\)[0-9.]*/\11.95/' \
    "$SOURCE/spadebill_func_ss_100C_1v60.lib" > "$DEST/spadebill_func_ff_n40C_1v95.lib"
grep -q 'library (spadebill_func_ff_n40C_1v95)' "$DEST/spadebill_func_ff_n40C_1v95.lib"
echo "readback case: spadebill_func_ff_n40C_1v95.lib holds the ss model renamed to ff"
