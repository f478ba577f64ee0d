#!/bin/bash
# Functional ss model put in place of the ff model

set -e
SOURCE=$1
DEST=$2
source "$(dirname "$0")/readback_views.sh"
link_views spadebill_func_ff_n40C_1v95.lib

cp "$SOURCE/spadebill_func_ss_100C_1v60.lib" "$DEST/spadebill_func_ff_n40C_1v95.lib"
echo "readback case: spadebill_func_ff_n40C_1v95.lib holds the ss model"
