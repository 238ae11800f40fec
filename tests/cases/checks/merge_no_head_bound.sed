# Bad input of the merge stop unit test: the merge without the head bound, as the
# merge stood before it (each link's unforced head no longer bounds the other head)
s/^\(    assign head_bound_[ab] = \).*;$/\11'b0;/
