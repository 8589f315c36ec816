view,corner,group,check,point,reference,reference_slack_ps,model_slack_ps,difference_ps,estimate
bank,SS,bank input,setup,u_bank4/req_reuse,flat,95.7,132.3,36.6,
bank,SS,bank input,setup,u_bank7/fill_data[74],flat,103.1,167.4,64.3,
bank,SS,bank input,setup,u_bank7/commit_valid,flat,127.9,165.1,37.2,
bank,SS,bank input,setup,u_bank3/fill_data[37],flat,134.2,176.8,42.6,
bank,SS,bank input,setup,u_bank7/commit_set[0],flat,134.8,192.5,57.7,
bank,SS,bank input,hold,u_bank1/alloc_way[1],flat,160.3,167.7,7.4,
bank,SS,bank input,hold,u_bank1/fill_half,flat,161.9,171.3,9.4,
bank,SS,bank input,hold,u_bank1/snp_tag[21],flat,164.4,181.1,16.7,
bank,SS,bank input,hold,u_bank1/alloc_valid,flat,169.2,186.8,17.6,
bank,SS,bank input,hold,u_bank1/snp_tag[7],flat,169.5,183.6,14.1,
bank,SS,bank output,setup,u_bank0/win_data[119],flat,32.2,43.9,11.7,
bank,SS,bank output,setup,u_bank0/win_data[97],flat,39.3,51.7,12.4,
bank,SS,bank output,setup,u_bank0/win_data[56],flat,41.6,56.0,14.4,
bank,SS,bank output,setup,u_bank0/win_data[194],flat,49.2,58.1,8.9,
bank,SS,bank output,setup,u_bank0/win_data[160],flat,50.1,60.7,10.6,
bank,SS,bank output,hold,u_bank1/ret_way[0],flat,141.9,156.6,14.7,
bank,SS,bank output,hold,u_bank1/ret_miss,flat,143.1,157.8,14.7,
bank,SS,bank output,hold,u_bank5/snp_hit,flat,186.2,201.1,14.9,
bank,SS,bank output,hold,u_bank6/win_data[200],flat,201.3,384.6,183.3,
bank,SS,bank output,hold,u_bank6/win_mask[4],flat,205.5,279.0,73.5,
bank,FF,bank input,setup,u_bank7/fill_data[56],flat,467.6,513.8,46.2,
bank,FF,bank input,setup,u_bank7/commit_tag[17],flat,467.7,502.8,35.1,
bank,FF,bank input,setup,u_bank7/commit_tag[7],flat,474.0,510.0,36.0,
bank,FF,bank input,setup,u_bank7/commit_set[0],flat,477.1,512.3,35.2,
bank,FF,bank input,setup,u_bank7/commit_tag[3],flat,478.6,511.8,33.2,
bank,FF,bank input,hold,u_bank1/alloc_way[1],flat,92.5,100.3,7.8,
bank,FF,bank input,hold,u_bank1/alloc_valid,flat,92.5,100.5,8.0,
bank,FF,bank input,hold,u_bank2/tag_ptag[17],flat,101.9,97.8,-4.1,
bank,FF,bank input,hold,u_bank2/tag_ptag[0],flat,102.9,99.0,-3.9,
bank,FF,bank input,hold,u_bank2/alloc_way[1],flat,103.2,98.4,-4.8,
bank,FF,bank output,setup,u_bank0/win_data[119],flat,453.0,462.7,9.7,
bank,FF,bank output,setup,u_bank0/win_data[80],flat,453.2,461.0,7.8,
bank,FF,bank output,setup,u_bank0/win_data[230],flat,457.3,463.4,6.1,
bank,FF,bank output,setup,u_bank0/win_data[176],flat,460.9,467.8,6.9,
bank,FF,bank output,setup,u_bank0/win_data[36],flat,465.2,470.9,5.7,
bank,FF,bank output,hold,u_bank1/ret_miss,flat,42.6,48.3,5.7,
bank,FF,bank output,hold,u_bank1/ret_way[0],flat,50.5,56.4,5.9,
bank,FF,bank output,hold,u_bank1/ret_way[1],flat,59.6,65.6,6.0,
bank,FF,bank output,hold,u_bank6/win_mask[4],flat,76.3,116.1,39.8,
bank,FF,bank output,hold,u_bank6/win_data[200],flat,82.6,186.1,103.5,
top,SS,fetch input,setup,fetch_req_va[25],routed top,21.1,77.8,56.7,
top,SS,fetch input,hold,fetch_req_va[25],routed top,195.1,251.7,56.6,
top,SS,fetch input,setup,fetch_req_va[46],routed top,21.7,78.4,56.7,
top,SS,fetch input,hold,fetch_req_va[46],routed top,190.6,248.3,57.7,
top,SS,fetch output,setup,fetch_rsp_replay,routed top,236.8,224.5,-12.3,
top,SS,fetch output,hold,fetch_rsp_replay,routed top,326.2,369.8,43.6,
top,SS,fetch output,setup,fetch_rsp_data[111],routed top,285.6,272.6,-13.0,
top,SS,fetch output,hold,fetch_rsp_data[111],routed top,259.2,293.9,34.7,
top,SS,fill input,setup,fill_data[197],routed top,151.6,208.2,56.6,
top,SS,fill input,hold,fill_data[197],routed top,185.8,243.6,57.8,
top,SS,fill input,setup,fill_data[194],routed top,154.9,211.4,56.5,
top,SS,fill input,hold,fill_data[194],routed top,182.1,239.7,57.6,
top,SS,fill output,setup,fill_credit,routed top,385.4,372.6,-12.8,
top,SS,fill output,hold,fill_credit,routed top,244.8,285.2,40.4,
top,SS,snoop input,setup,snoop_addr[32],routed top,244.1,294.3,50.2,
top,SS,snoop input,hold,snoop_addr[32],routed top,128.3,180.6,52.3,
top,SS,snoop input,setup,snoop_addr[11],routed top,244.3,294.7,50.4,
top,SS,snoop input,hold,snoop_addr[11],routed top,128.5,180.7,52.2,
top,SS,snoop output,setup,snoop_rsp_valid,routed top,320.9,310.9,-10.0,
top,SS,snoop output,hold,snoop_rsp_valid,routed top,288.7,332.1,43.4,
top,SS,snoop output,setup,snoop_rsp_hit,routed top,351.4,341.3,-10.1,
top,SS,snoop output,hold,snoop_rsp_hit,routed top,274.3,316.8,42.5,
top,SS,ITLB tag input,setup,itlb_ptag[18],routed top,76.4,126.5,50.1,
top,SS,ITLB tag input,hold,itlb_ptag[18],routed top,130.0,182.4,52.4,
top,SS,ITLB tag input,setup,itlb_ptag[2],routed top,76.9,126.9,50.0,
top,SS,ITLB tag input,hold,itlb_ptag[2],routed top,129.5,181.9,52.4,
top,SS,AXI input,setup,s_axi_araddr[11],routed top,438.1,514.7,76.6,
top,SS,AXI input,hold,s_axi_araddr[11],routed top,53.2,102.4,49.2,
top,SS,AXI input,setup,s_axi_araddr[3],routed top,438.2,514.7,76.5,
top,SS,AXI input,hold,s_axi_araddr[3],routed top,66.1,117.1,51.0,
top,SS,AXI output,setup,s_axi_rdata[1],routed top,1188.9,1174.4,-14.5,
top,SS,AXI output,hold,s_axi_rdata[1],routed top,148.2,195.8,47.6,
top,SS,AXI output,setup,s_axi_rdata[23],routed top,1189.2,1174.8,-14.4,
top,SS,AXI output,hold,s_axi_rdata[23],routed top,149.3,197.5,48.2,
top,FF,fetch input,setup,fetch_req_va[5],routed top,292.4,323.9,31.5,
top,FF,fetch input,hold,fetch_req_va[5],routed top,90.0,123.0,33.0,
top,FF,fetch input,setup,fetch_req_va[4],routed top,292.5,323.9,31.4,
top,FF,fetch input,hold,fetch_req_va[4],routed top,90.7,123.4,32.7,
top,FF,fetch output,setup,fetch_rsp_replay,routed top,409.3,403.8,-5.5,
top,FF,fetch output,hold,fetch_rsp_replay,routed top,169.9,193.2,23.3,
top,FF,fetch output,setup,fetch_rsp_data[125],routed top,443.9,439.3,-4.6,
top,FF,fetch output,hold,fetch_rsp_data[125],routed top,144.5,163.6,19.1,
top,FF,fill input,setup,fill_half,routed top,423.0,453.6,30.6,
top,FF,fill input,hold,fill_half,routed top,77.6,109.7,32.1,
top,FF,fill input,setup,fill_data[197],routed top,427.2,459.0,31.8,
top,FF,fill input,hold,fill_data[197],routed top,70.8,104.5,33.7,
top,FF,fill output,setup,fill_credit,routed top,536.5,530.9,-5.6,
top,FF,fill output,hold,fill_credit,routed top,112.7,134.7,22.0,
top,FF,snoop input,setup,snoop_addr[11],routed top,448.0,475.4,27.4,
top,FF,snoop input,hold,snoop_addr[11],routed top,60.9,90.4,29.5,
top,FF,snoop input,setup,snoop_addr[32],routed top,448.0,475.4,27.4,
top,FF,snoop input,hold,snoop_addr[32],routed top,61.0,90.5,29.5,
top,FF,snoop output,setup,snoop_rsp_valid,routed top,525.4,520.2,-5.2,
top,FF,snoop output,hold,snoop_rsp_valid,routed top,120.2,142.3,22.1,
top,FF,snoop output,setup,snoop_rsp_hit,routed top,530.8,525.6,-5.2,
top,FF,snoop output,hold,snoop_rsp_hit,routed top,117.1,138.9,21.8,
top,FF,ITLB tag input,setup,itlb_ptag[14],routed top,277.6,305.2,27.6,
top,FF,ITLB tag input,hold,itlb_ptag[14],routed top,61.1,90.8,29.7,
top,FF,ITLB tag input,setup,itlb_ptag[18],routed top,279.0,306.5,27.5,
top,FF,ITLB tag input,hold,itlb_ptag[18],routed top,61.2,90.7,29.5,
top,FF,AXI input,setup,s_axi_araddr[3],routed top,925.2,963.2,38.0,
top,FF,AXI input,hold,s_axi_araddr[3],routed top,26.3,51.3,25.0,
top,FF,AXI input,setup,s_axi_araddr[11],routed top,925.4,963.3,37.9,
top,FF,AXI input,hold,s_axi_araddr[11],routed top,23.1,47.6,24.5,
top,FF,AXI output,setup,s_axi_rdata[23],routed top,1291.7,1285.4,-6.3,
top,FF,AXI output,hold,s_axi_rdata[23],routed top,65.2,85.6,20.4,
top,FF,AXI output,setup,s_axi_rresp[0],routed top,1291.8,1285.4,-6.4,
top,FF,AXI output,hold,s_axi_rresp[0],routed top,65.2,85.6,20.4,
