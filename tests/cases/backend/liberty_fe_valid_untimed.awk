# The timing groups of pin fe_valid are left out of the view.
/^ *pin\("fe_valid"\)/ { inside = 1 }
inside && /^ *pin\(/ && !/fe_valid/ { inside = 0 }
inside && /^ *timing\(\) *\{/ { skipping = 1; depth = 0 }
skipping {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) skipping = 0
    next
}
{ print }
