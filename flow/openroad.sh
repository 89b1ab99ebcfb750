#!/bin/bash
# What optimize_mirroring mirrors depends on where the session's objects
# lie in memory, so on address randomization and on the environment's
# size: the row's tree stage on one thread gave R32's database by hand
# and another (4,594 cells mirrored against 4,595) under make, with or
# without randomization (runs AP1 to AP3, EP1 to EP6). Each session runs
# with randomization off and the same environment in any checkout and
# shell: a fixed PATH and locale, the variables that the flow's scripts
# read, which must all be listed here, and a time zone where the
# Makefile gives one (SESSION_TZ). A fixed environment repeated under
# make, nice and by hand, and in a longer path (EP7 to EP10). This one
# gives R32's row and R121's top (EP11 to EP25).
vars=(PATH=/opt/sys:/usr/local/bin:/usr/bin:/bin FLOW_HOME="$FLOW_HOME" TMPDIR=/tmp LANG=C.UTF-8)
for name in LEVEL CORNER VIEW MODE OUT TAG START LOGIC NETLIST NETLISTS SETTINGS ROW_VIEWS DB REGISTER \
    PLAN_ONLY FINAL DELIVERED BLOCK_VIEWS BLOCK_FILES RTL_FILES EDIT REPORTS ROLE ROW_OUT TOP_OUT SDC SETUP; do
    if [ -n "${!name+set}" ]; then
        vars+=("$name=${!name}")
    fi
done
if [ -n "${SESSION_TZ+set}" ]; then
    vars+=("TZ=$SESSION_TZ")
fi

# The kit's launcher is passed by, since its shell adds the working
# folder (PWD) to the environment. It only puts /opt/sys ahead on PATH.
binary=$(command -v openroad.bin) || { echo "openroad.sh: no openroad.bin on PATH" >&2; exit 1; }
exec setarch "$(uname -m)" -R env -i "${vars[@]}" "$binary" "$@"
