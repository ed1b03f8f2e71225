# SDC inliner

# Inline each file sourced from constraints/, at any depth, and drop the lines that match drop
function inline(file,    line, path, status) {
  while ((status = (getline line < file)) > 0) {
    if (line ~ /^[ \t]*source[ \t]+constraints\//) {
      path = line
      sub(/^[ \t]*source[ \t]+/, "", path)
      sub(/[ \t;].*$/, "", path)
      inline(path)
    } else if (drop == "" || line !~ drop) {
      print line
    }
  }
  if (status < 0) {
    print "inline_sdc: cannot read " file > "/dev/stderr"
    exit 1
  }
  close(file)
}

BEGIN {
  inline(ARGV[1])
  exit 0
}
