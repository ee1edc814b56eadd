# every net toggles a thousand times as often as on the workload
BEGIN { FS = OFS = "\t" }
/^#/ || /^net\t/ { print; next }
{ $2 = $2 * 1000; print }
