# Bump map whose middle bump (D4, VDD) is moved 3 um east, off the 50 um pitch, for the self-test
# of the bump table.
/^  \["M9", / {
    split($0, fields, /, |\]/)
    if (fields[2] > 170 && fields[2] < 190 && fields[3] > 155 && fields[3] < 180) {
        printf "  [\"M9\", %.3f, %.3f],\n", fields[2] + 3, fields[3]
        moved++
        next
    }
}

{
    print
}

END {
    if (!moved) {
        print "no source point of the middle bump" > "/dev/stderr"
        exit 1
    }
    print "moved " moved " source points" > "/dev/stderr"
}
