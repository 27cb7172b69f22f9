#!/bin/sh
# listed_check.sh KEY COMMAND...: a check of our own under its key in tb/pending

key=$1
shift
list=${PENDING_LIST:-tb/pending}
listed=0
if cut -f1 "$list" | grep -qxF "$key"; then
  listed=1
fi

status=0
"$@" || status=$?

# A listed check that fails is an open item, and one that passes must lose its row.
if [ $listed -eq 1 ]; then
  if [ $status -ne 0 ]; then
    echo "OPEN $key: failed as listed in $list"
    exit 0
  fi
  echo "FAIL $key: passed, but $list still lists it"
  exit 1
fi
exit $status
