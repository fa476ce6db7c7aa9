#!/bin/sh
# retry_access.sh LOG RIPUP COMMAND...
# Runs the incremental route COMMAND (eco_buffers_apply.tcl), which writes
# LOG. When the detailed router stops because a pin has no access point
# (DRT-1231), the pin's instance is added to RIPUP, which the next try reads
# (ECO_RIPUP) to route the nets around it again. At most four tries; any
# other failure ends at once.
log=$1
ripup=$2
shift 2
attempt=1
while :; do
  if "$@"; then
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    echo "retry_access: the route failed without DRT-1231 (see $log)" >&2
    exit 1
  fi
  instance=${pin%/*}
  if [ "$attempt" -ge 4 ]; then
    echo "retry_access: $instance/${pin##*/} still has no access point after $attempt tries" >&2
    exit 1
  fi
  if [ -f "$ripup" ] && grep -qxF "$instance" "$ripup"; then
    echo "retry_access: $instance was already routed around and still has no access point" >&2
    exit 1
  fi
  echo "retry_access: try $attempt stopped on $pin with no access point; its neighbours' nets are routed again" >&2
  printf '%s\n' "$instance" >> "$ripup"
  attempt=$((attempt + 1))
done
