#!/bin/bash
# Functional constraints with a false path that hides rst_core_n from setup
# checks in both runs, so that only the read-back's own list of bounded
# ports can catch it

set -e
SOURCE=$1
DEST=$2
source "$(dirname "$0")/readback_views.sh"
link_views spadebill_func.sdc

cp "$SOURCE/spadebill_func.sdc" "$DEST/spadebill_func.sdc"
echo 'set_false_path -setup -from [get_ports {rst_core_n}]' >> "$DEST/spadebill_func.sdc"
echo "readback case: spadebill_func.sdc with rst_core_n under a setup false path"
